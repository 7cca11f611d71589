m1-2: first sign-off of both m1 levels, on the f1 bench
=======================================================

Whole sign-off runs of trencher_vr_m1 and trencher_vr_eco_m1 on the layouts of
m1-1, side by side at five cores each, from the working copy of commit c4da18b.
The m1 bench patch was not written yet, so the configurations were copies of
the committed ones that named a trial copy of the RTL with f1's patches and
the m1 RTL patch, and f1's bench patch alone. Its synthesis (9 s) stood in for
build/m1/synth.v. Each run took 21 minutes, most of it in DRC.

::

  SIGNOFF FAIL trencher_vr_m1 (not signed off): 22 passed; failed: bench, coverage, mutants,
    gatesim, frozen, power, ir, goals, record; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL trencher_vr_eco_m1 (not signed off): 22 passed; failed: bench, coverage, mutants,
    gatesim, frozen, power, ir, goals, record; not applicable: rebuilt, levels, faults

What it decided
---------------

- The layout and proof checks pass on both levels: lock, design, size,
  structure, crossings, antenna, grid, equiv (6 of 6, against the synthesis of
  the m1-patched RTL), placement, macros, parasitics, electrical (19 of 19),
  slack (45 of 45), corners, routing, clocks, constrained, exceptions, sdc,
  rtl, lvs and drc (3 of 3).
- frozen passes 11 of its 12 items. clock_tree passes with the one listed new
  sink. layer/li1 fails on the li1-to-met1 contacts of the patched nets::

    fail layer/li1: 14 changes: net534 (L1M1_PR new at 1184.73 1238.11), ring_in_valid_late
      (L1M1_PR new at 1319 1989.17), spare_23_low (L1M1_PR gone from 1184.73 1238.79),
      u_ring_node._1410_ (L1M1_PR new at 1197.5 1238.45), u_ring_node.address[5]
      (L1M1_PR new at 1187.27 1239.81) and 9 more

  (13 changes on trencher_vr_eco_m1). Every new connection to a cell pin on
  li1 needs such a contact, and the plan lets mcon change while it holds li1.
  The li1 mask itself is unchanged (make check-layers-m1, run m1-1). The item
  is listed in signoff/pending as a tool row on both levels, and check-layers-m1
  stands in for it.
- Every check that runs the bench fails, as it must on that bench: the
  register probe of the released bench writes CTRL = 0xFFFFFFFF and expects 1,
  where the m1 RTL reads 3. The m1 bench patch treats CTRL[1] as a used bit.
- record fails because runs/signoff.csv had no rows for the m1 levels.

Figures of the two runs (report.json of each), against signoff-7's of the
starts:

================================ ====================== ======================
Figure                           trencher_vr_m1         trencher_vr_eco_m1
================================ ====================== ======================
setup func, ss / tt / ff (ns)    +0.906 / +4.711        +0.462 / +2.917
                                 / +5.395               / +3.929
setup shift, ss (ns)             +4.081 (f1 +3.323)     +4.082 (f1 +3.215)
hold, ss / tt / ff (both modes)  +0.325 / +0.163        +0.325 / +0.163
                                 / +0.107               / +0.106
clock skew, sign-off (ns)        0.518 (f1 0.518)       0.517 (f1 0.518)
port registers from the mean     0.173 ns               0.174 ns
cell area (µm²)                  503,462                504,724
================================ ====================== ======================

The shift setup at ss comes back by 0.76 ns and 0.87 ns: the worst shift path
of the f1 levels started at ring_in_valid, whose port buffer drove the copied
read logic (f1-2), and that load now hangs behind spare_36_buf4. It stays
0.30 ns below trencher_vr's +4.385 ns.

