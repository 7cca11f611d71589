a1-2: the derivative routed, its first sign-off and own checks
==============================================================

The final floorplan of run a1-1 to GDS with ``make a1`` (eight threads), on
commit 4864b67's scripts, then ``signoff run -j 8 signoff/trencher_vr_a1.toml``
(25 minutes), ``make a1-own-checks``, ``make LEVEL=trencher_vr_a1
test-own-checks-a1``, ``make handoff-trencher_vr_a1`` and ``make check-models
HANDOFF_REVISIONS=trencher_vr_a1``.

Route stage: the first global route ends 1 track over the adjusted capacity on
one gcell edge, with free tracks; the detailed route ends with 0 violations and
0 antenna violations. The flow's final timing: setup +0.961, +4.928 and
+5.442 ns and hold +0.253, +0.129 and +0.084 ns at ss, tt and ff (func).

Sign-off::

  PASS  drc          3 of 3 items passed, 1465 s
  PASS  lvs          10 of 10 items passed, 843 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  rtl          7 of 7 items passed, 552 s
  PASS  goals        2 of 2 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for trencher_vr_a1: run once with --record, and commit it
  SIGNOFF FAIL trencher_vr_a1 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but the record passed; the record needs a run with ``--record``,
which make signoff gives (run signoff-9).

============================== ===================== ===================== =====================
Slack (ns)                     ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
============================== ===================== ===================== =====================
setup, func                    +1.043                +5.010                +5.432
setup, shift                   +3.751                +10.723               +11.558
hold, func and shift           +0.259                +0.123                +0.076
============================== ===================== ===================== =====================

Clocks (sign-off): skew 0.401 ns, mean arrival of clk 2.664, 1.509 and
1.015 ns and of ring_clk 2.757, 1.538 and 1.028 ns at ss, tt and ff, port
registers 0.179 ns from the mean at most (limit 0.38), clock slew 117 ps at tt.
Own check (``make check-clocks`` on the final DEF, extracted): clk insertion
2.275 to 2.730 ns, skew 0.455 ns at ss; ring_clk 2.606 to 2.718 ns, skew
0.112 ns; worst port register 0.192 ns from the mean; the same in shift.

Static drop 0.061% (VGND) and 0.061% (VPWR). Power 123.5 mW on the workload at
tt (trencher_vr_m1: 123.5 mW, signoff-8). 36,534 cells synthesized (36,860
with buffers and ties), 43,392 placed, cell area 503,947 µm², wire 2.56 m.
Coverage 99.7% of lines and 99.4% of branches, mutants 29 of 30 and 19 of 20,
bench throughput 2.000000 while fed (whole run 1.999742).

Own checks
----------

================== ======= ==============================================================
Check              Result  Figures
================== ======= ==============================================================
floorplan, routed  pass    65.03% over the L at the floorplan, 66.17% placed (spare
                           stage), 66.55% routed, filler and decap left out; notch
                           937.48 x 1,074.40 µm as the base's; pins on the base's edges
                           and in its order; nine SRAMs, narrowest channel 54.7 µm
clocks             pass    as above, both modes, every corner
scan shift         pass    chains of 1,175 and 1,174 flops on clk, 821 on ring_clk
                           (CTRL[1]'s register among them), 49 tied spares passed over
four-state         pass    no unknown control output after reset, RTL and netlist
spares             pass    49 clusters, 784 cells, 1.81% of 43,401 placed cells,
                           farthest register 223.8 µm (limit 250); two clusters within
                           250 µm of the ring node's registers
port buffers       FAIL    scan_in[5]'s buffer drives 272.4 fF, over the 255.9 fF of
                           trencher_vr's worst port buffer (scan_in[6]); the other 109
                           are within it, ring_in_valid's at 70.9 fF
================== ======= ==============================================================

The failing inputs fail as they must: the floorplan check on two swapped north
pins and on a notch 10 µm narrower, the spare check without cluster 03 (a
register then 434.8 µm from a spare), the port buffer check against a limit of
20 fF. The hand-off views build and ``make check-models`` passes both modes,
0 faults.

The port buffer miss is a scan input. Every chain starts in the south, where
the scan stitching by location begins, and chain 5's first flop,
u_frame_writer.w_skid[26] at (1,262.7, 35.4) µm, is about 3.3 mm (Manhattan)
from scan_in[5] at (64.2, 2,118.6) µm on the north edge. Sign-off's worst shift
setup is +3.751 ns at ss, from ring_in_valid, so every scan input path has at
least that; the miss stays listed.

Decided: the layout goes to make signoff with --record as it stands.
