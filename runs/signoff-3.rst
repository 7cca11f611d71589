signoff-3: every check but the throughput goal
==============================================

The third whole sign-off run, with ``--record``, on the layout rebuilt from
commit 2202265 with the flow platform's LEFs (``make THREADS=8 finish gds
picture``, 59 s from synthesis to GDS). It took 23 minutes at 8 cores::

  PASS  antenna      1 of 1 items passed, 161 s
  PASS  lvs          10 of 10 items passed, 762 s
  PASS  drc          3 of 3 items passed, 1390 s
  OPEN  goals        fail bench_samples_per_cycle: 1.9996 (at least 2) [open: ...]
  SIGNOFF OPEN trencher_vr (not signed off): 28 passed; open: goals; not applicable:
  frozen, rebuilt, levels, faults, record

All 28 checks that apply passed. The one open item is the throughput goal,
listed in signoff/pending: the two fed cycles in which the first row pair's
mask is built after the skip engine was idle carry no issue, so the workload
measures 18,576 lane samples in 9,290 fed cycles. The project's own checks on
the same layout passed: floorplan (45.02% over the L), clocks (insertion
2.888 ns, skew 0.455 ns, port registers 0.129 ns from the mean at ss), scan
shift through all eight chains of the final netlist, and the four-state reset
simulation of the RTL and the final netlist.

============================ ===================== ======================
Figure                       Value                 Limit
============================ ===================== ======================
setup slack, func, ss        +0.907 ns             0
hold slack, func, ff         +0.107 ns             0
setup slack, shift, ss       +4.385 ns             0
clock latency (sign-off)     2.793 ns mean at ss   3.5 ns
clock skew (sign-off)        0.518 ns              0.6 ns
port skew (sign-off)         0.171 ns              0.38 ns
clock-pin slew at tt         115.6 ps              150 ps
power, workload              123.0 mW              none
IR drop, each rail           0.063%                3%
synthesized cells            36,233                74,000 planned
placed cells                 41,809                none
router violations            0                     0
============================ ===================== ======================

Power and IR drop rest on the typical-only SRAM view with each SRAM counted at
5 mW, and the drop is fed over every met5 pin shape of the block as ideal
supplies, so both are estimates. Sign-off's utilisation figure (38.1%) divides
by the rectangular core including the notch; the project's floorplan check
divides by the L and reads 45.02%.

Rebuild from a clean checkout
-----------------------------

``make THREADS=8 signoff`` on a fresh clone of commit 591517f rebuilt the block from
the RTL to GDS and ran the whole sign-off and the project's own checks in
24 minutes. It ended SIGNOFF OPEN with 29 checks passed, the record check
among them (every figure within 2% of runs/signoff.csv), the throughput goal
open, and the floorplan, clock, scan shift and four-state checks passing.
