signoff-5: SIGNOFF PASS for both revisions
==========================================

The fifth whole sign-off run, on a fresh clone of commit 1decbd6 with build/
linked to an empty cache folder: ``make THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record signoff``. Make rebuilt trencher_vr from the RTL to GDS
and trencher_vr_eco from its routed database, ran sign-off on each with
``--record`` (one after the other, because each rewrites runs/signoff.csv),
then the project's own checks on both layouts, the hand-off views of both
revisions and the timing model check. It took 46 minutes::

  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels,
  faults, record
  PASS  frozen       8 of 8 items passed, 232 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels,
  faults, record
  check_models trencher_vr: pass, 0 faults
  check_models trencher_vr_eco: pass, 0 faults

The base layout is that of signoff-4, and its figures are unchanged. The ECO
revision is that of run eco-2.

============================ ======================== ========================
Figure                       trencher_vr              trencher_vr_eco
============================ ======================== ========================
setup slack, func, ss        +0.907 ns                +0.465 ns
setup slack, func, tt        +4.712 ns                +2.919 ns
setup slack, func, ff        +5.395 ns                +3.930 ns
hold slack, func, ss         +0.325 ns                +0.325 ns
hold slack, func, tt         +0.163 ns                +0.163 ns
hold slack, func, ff         +0.107 ns                +0.106 ns
setup slack, shift, ss       +4.385 ns                +4.385 ns
setup slack, shift, tt       +10.766 ns               +10.766 ns
setup slack, shift, ff       +11.586 ns               +11.586 ns
hold slack, shift, ss/tt/ff  +0.325/+0.163/+0.107 ns  +0.325/+0.163/+0.106 ns
clk mean arrival (sign-off)  2.793 ns                 2.794 ns
clock skew (sign-off)        0.518 ns                 0.518 ns
port skew (sign-off)         0.171 ns                 0.172 ns
clk insertion at ss (own)    2.888 ns                 2.888 ns
clk skew at ss (own)         0.455 ns                 0.455 ns
port registers at ss (own)   0.129 ns from the mean   0.131 ns from the mean
power, workload              123.5 mW                 123.6 mW
IR drop, each rail           0.063%                   0.063%
placed cells                 41,809                   41,957
cells added, moved, resized  n/a                      148, 126, 4 (0.66%)
nets rerouted                n/a                      393
sustained throughput         2.000000                 2.000000
DRC, LVS, antennas           clean                    clean
============================ ======================== ========================

The ECO's worst setup path is m_axi_awready into the AW skid buffer
(u_frame_writer.aw_skid_length[2]) under the 6.7 ns budget. Its worst hold is
at ff on a path that the ECO did not touch. The project's clock check on the
ECO layout reports every insertion delay and skew equal to the base's, at
every corner and in both modes, and the port-register window within 2 ps of
it. The floorplan check holds the ECO's pin sides and order, and the scan
shift and four-state checks pass on both final netlists.

Power and IR drop rest on the typical-only SRAM view with each SRAM counted at
5 mW, and the drop is fed over every met5 pin shape as ideal supplies, so both
are estimates.
