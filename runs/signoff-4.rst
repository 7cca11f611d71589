signoff-4: SIGNOFF PASS for trencher_vr
=======================================

The fourth whole sign-off run, on a fresh clone of commit bbf6227 with build/
linked to an empty cache folder: ``make THREADS=8 SIGNOFF_FLAGS=--record
signoff``. Make rebuilt the block from the RTL to GDS, ran the whole sign-off
at 8 cores with ``--record``, and then the project's own checks on the same
layout, in 24 minutes in all::

  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed, 453 s
  PASS  lvs          10 of 10 items passed, 713 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record

Against signoff-3, three things changed, and the layout did not. The locked
throughput goal is now bench_sustained_samples_per_cycle, which the workload
prints over its steady state, and it measures 2.000000 over 10,836 fed cycles.
The die-area goal (6,050,000 µm² at most) was added and measures 6,045,348 µm².
The RTL gained assertions only, and its synthesized netlist is byte-identical,
so the layout is that of signoff-3. The workload's five frames raised
bench_cycles from 9,709 to 16,837, and its hold of the write channels moved the
power figure from 123.0 to 123.5 mW.

============================ ============ ============ ============
Figure                       ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
============================ ============ ============ ============
setup slack, func            +0.907 ns    +4.712 ns    +5.395 ns
hold slack, func             +0.325 ns    +0.163 ns    +0.107 ns
setup slack, shift           +4.385 ns    +10.766 ns   +11.586 ns
hold slack, shift            +0.325 ns    +0.163 ns    +0.107 ns
clk mean arrival (sign-off)  2.793 ns     1.585 ns     1.063 ns
clk insertion, own check     2.888 ns     1.699 ns     1.188 ns
clk skew, own check          0.455 ns     0.312 ns     0.237 ns
port registers from mean     0.129 ns     0.090 ns     0.072 ns
============================ ============ ============ ============

============================ ===================== ======================
Figure                       Value                 Limit
============================ ===================== ======================
clock skew (sign-off)        0.518 ns              0.6 ns
port skew (sign-off)         0.171 ns              0.38 ns
clock-pin slew at tt         115.6 ps              150 ps
sustained throughput         2.000000              at least 2.0
whole-run throughput         1.999742              recorded
live samples per fed cycle   1.991991              recorded
power, workload              123.5 mW              none
IR drop, each rail           0.063% (1.14 mV)      3%
die area                     6,045,348 µm²         6,050,000 µm²
timed endpoints, func        44,642                none
excepted endpoints           9,594 (16 exceptions) none
coverage                     99.7% lines, 99.4%    90%
                             branches
mutants                      29 of 30, 19 of 20    26 of 30, 14 of 20
DRC, LVS, antennas           clean                 clean
============================ ===================== ======================

The project's own checks passed on the same layout: floorplan (45.02% over the
L at the floorplan, 45.47% placed, every pin side, channel and orientation),
clocks (the table above, both modes), scan shift through all eight chains of
the final netlist, and the four-state reset simulation of the RTL and of the
final netlist.

Power and IR drop rest on the typical-only SRAM view with each SRAM counted at
5 mW, and the drop is fed over every met5 pin shape as ideal supplies, so both
are estimates. Sign-off's utilisation figure (38.1%) divides by the
rectangular core including the notch.
