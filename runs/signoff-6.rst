signoff-6: SIGNOFF PASS for all three levels
============================================

The sixth whole sign-off run, on a fresh clone of commit 489aedb with build/
linked to an empty cache folder: ``make THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record signoff``. Make rebuilt trencher_vr from the RTL to GDS,
trencher_vr_eco from its routed database and trencher_vr_90 from its copy of
the RTL, ran sign-off on each with ``--record`` (one after the other, because
each rewrites runs/signoff.csv), then the project's own checks on the three
layouts, the comparison with release 1.0, the warp rate at both clocks, the
hand-off views of every level and the timing model check. It took
91 minutes::

  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels,
  faults, record
  SIGNOFF PASS trencher_vr_90: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record
  PASS pins/unchanged 259 pins, 0 not as in the base
  PASS outline/base die ( 0 0 ) ( 2813360 2148800 ), base ( 0 0 ) ( 2813360 2148800 )
  PASS macros/base 9 macros, 0 not as in the base
  build/trencher_vr/synth.v: OK
  build/trencher_vr/final/trencher_vr.v: OK
  build/trencher_vr/final/trencher_vr.def: OK
  build/trencher_vr_eco/final/trencher_vr_eco.v: OK
  build/trencher_vr_eco/final/trencher_vr_eco.def: OK
  warp_rate PASS                                  (trencher_vr, then trencher_vr_90)
  check_models trencher_vr_90: pass, 0 faults

============================ ================ ================ ================
Figure                       trencher_vr      trencher_vr_eco  trencher_vr_90
============================ ================ ================ ================
clk period, func             12.8 ns          12.8 ns          11.1 ns
setup slack, func, ss        +0.907 ns        +0.465 ns        +0.706 ns
setup slack, func, tt        +4.712 ns        +2.919 ns        +3.019 ns
setup slack, func, ff        +5.395 ns        +3.930 ns        +3.969 ns
setup slack, shift, ss       +4.385 ns        +4.385 ns        +3.643 ns
setup slack, shift, tt       +10.766 ns       +10.766 ns       +10.738 ns
setup slack, shift, ff       +11.586 ns       +11.586 ns       +11.664 ns
hold slack, ss (both modes)  +0.325 ns        +0.325 ns        +0.402 ns
hold slack, tt (both modes)  +0.163 ns        +0.163 ns        +0.191 ns
hold slack, ff (both modes)  +0.107 ns        +0.106 ns        +0.106 ns
clk mean arrival (sign-off)  2.793 ns         2.794 ns         2.778 ns
clock skew (sign-off)        0.518 ns         0.518 ns         0.589 ns
port skew (sign-off)         0.171 ns         0.172 ns         0.164 ns
clk insertion at ss (own)    2.888 ns         2.888 ns         2.883 ns
clk skew at ss/tt/ff (own)   0.455/0.312/     0.455/0.312/     0.551/0.336/
                             0.237 ns         0.237 ns         0.246 ns
port registers at ss (own)   0.129 ns         0.131 ns         0.152 ns
power, workload              123.5 mW         123.6 mW         136.0 mW
IR drop, each rail           0.063%           0.063%           0.077%
synthesized cells            36,233           36,233           37,155
placed cells                 41,809           41,957           43,954
utilization over the L       45.47% placed    45.94% routed    45.59% placed,
                                                               46.10% routed
sustained throughput         2.000000         2.000000         2.000000
warp rate                    1.0000           same RTL         1.0000
DRC, LVS, antennas           clean            clean            clean
============================ ================ ================ ================

The 78 MHz layouts are those of signoff-5, byte for byte: make check-released
found their synthesized netlist, final netlist and final DEF equal to the
checksums of release 1.0, and their figures are unchanged. The grade's layout is
that of grade-3 (g90f) and grade-4, and its DEF is byte-identical to the one
built in the working copy. Utilization over the L leaves filler and decap out.
The grade's placed figure comes from the floorplan check on its placed DEF in
the working copy, and the others from this run. The grade's own clock figures
come from the project's clock check at every corner in both modes, within
3.5 ns of insertion, 0.6 ns of skew and 0.33 ns of the mean for the port
registers.

Power and IR drop rest on the typical-only SRAM view with each SRAM counted at
5 mW, and the drop is fed over every met5 pin shape as ideal supplies, so both
are estimates. In every level, sign-off's rtl check rests 664 (grade 665) of its
27,769 compare points (the classifier's shade_color0 bits) on 20,000 random
cycles rather than on a proof, and says so in a note.
