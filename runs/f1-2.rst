f1-2: spare clusters in one row, and sign-off of both f1 levels
================================================================

Whole sign-off runs of trencher_vr_f1 and trencher_vr_eco_f1 from the working
copy of commit c93fee0, with the frozen exceptions in both configurations,
before runs/signoff.csv had rows for them.

Spare cells
-----------

The first spare report (on the layouts of f1-1) found two faults:

::

  FAIL dont_touch/gates 0 of 672 unused spare gates dont_touch
  tie/routes 48 tie nets, 0 on met1 and pin access alone, 48 higher

The patch stage cleared dont_touch on every cell after its repair, the spares'
too. It now sets it again on every spare gate and tie cell. The spare cells
had been placed one by one in the nearest filler, so a cluster was spread over
several rows and every tie net climbed to met2. A cluster now takes one row,
its cells in order with the tie cell in the middle, packed into the filler
between the row's taps within 80 µm. The lattice and search were chosen from a
few placements of the spares stage alone (a few seconds each):

============ ====== ======= ========= ========== ================
Pitch (µm)   Reach  Search  Clusters  Cells      Farthest (µm)
============ ====== ======= ========= ========== ================
230          150    100     56        896        239.7
240          150    100     53        848        238.4
250          150    100     58        928        239.4
240          150    60      343       5,488      239.4
============ ====== ======= ========= ========== ================

The farthest figure is to a cluster's centre, the stage's own limit of 240 µm.
With a search of 60 µm many clusters land far from their points, and the stage
keeps adding more. The report of make check-spares then gives, on
trencher_vr_f1:

::

  PASS dont_touch/gates 742 of 742 unused spare gates dont_touch
  PASS share 1.98% (848 of 42739 placed cells, filler, decap and tap left out), limits 0.5 to 3.0%
  PASS distance farthest of 9042 registers u_classifier.stage_parity\[1\]$_DFF_P_ at 223.3 um from spare_24_nand3, limit 250.0 um
  PASS tie/routes 53 tie nets, 33 on met1 and pin access alone, 20 higher, 0 unrouted

A span of 55 µm instead of 80 µm gave 59 clusters and the same 20 tie nets
above met1, so the span is not what sends them up. The router takes met2 where
the row's met1 tracks carry the start's wires. These 20 nets stay as they are,
and the Integration chapter says so.

Sign-off
--------

Both levels pass every check but the record, which needs a recording run:

::

  SIGNOFF FAIL trencher_vr_f1 (not signed off): 30 passed; failed: record
  SIGNOFF FAIL trencher_vr_eco_f1 (not signed off): 30 passed; failed: record

================================ ================ ==================
Figure                           trencher_vr_f1   trencher_vr_eco_f1
================================ ================ ==================
setup, func ss / tt / ff (ns)    +0.907 / +4.711  +0.462 / +2.917
                                 / +5.395         / +3.929
setup, shift ss (ns)             +3.323           +3.215
hold, ss / tt / ff (ns)          +0.325 / +0.163  +0.325 / +0.163
                                 / +0.107         / +0.106
clock skew (ns)                  0.518            0.518
cells added / removed            930 / 11         914 / 11
cells moved / resized            0 / 0            0 / 0
changed share (limit 4%)         2.22%            2.18%
================================ ================ ==================

The shift setup figure of each level fell by about 1.1 ns from its start
(+4.385 ns on trencher_vr). The worst shift path starts at ring_in_valid, whose
port buffer (buf_2) now also drives the copied read logic: 126 fF and a slew of
0.96 ns, against 22 ns outside and a 40 ns shift clock. The electrical check
passes, and the func figures are unchanged.
