f1-1: first f1 layout and its sign-off
======================================

The first build of trencher_vr_f1 from the routed trencher_vr database, with
spare cells placed one by one in the nearest filler, and a whole sign-off run of
it (signoff run signoff/trencher_vr_f1.toml, before the configuration had its
frozen exceptions).

Changed registers
-----------------

The synthesized netlist of the patched RTL differs from the base's in every
unit, not only in the ring node (cells per unit from synthesis, build/f1 of the
committed patch):

============== ======= =======
Unit           base    f1
============== ======= =======
u_skip_engine  12,387  13,130
u_compositor   2,453   2,400
u_frame_writer 3,508   3,528
u_ring_node    2,892   2,919
total          36,242  37,038
============== ======= =======

A structural comparison of each register's fan-in, tried on a first draft of
the same patch, therefore found 7,041 of 9,064 registers changed. cones.py compares by function instead: random values
on the registers, ports and macro outputs in front of each register, named
alike in both netlists. That alone found the three new registers and missed
ring_out_data[3], whose new term is reached only when a STATUS read is decoded.
Counting every register that a new register reaches through logic gave the
four registers of the patch, with 75 gates in front of them.

Sign-off
--------

::

  FAIL  electrical   15 of 19 items passed
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst input5064/X 113.3 fF (at most 81.49)
        fail slew/func/ss_100C_1v60: 3 pins over; worst f1_u_ring_node__2555_/A2 2.071 ns (at most 1.5)
  FAIL  frozen       4 of 6 items passed
        fail placement: 11 changes: rebuffer2656 (removed), u_ring_node._2509_ (removed), ...
        fail clock_tree: 51 changes: spare_00_dff (added), spare_01_dff (added), ...
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL trencher_vr_f1 (not signed off): 28 passed; failed: frozen, electrical, record

The copied read multiplexer takes ring_in_data[3] behind its port buffer, a
clkbuf_1 on the north edge, and the new gate sits about 900 µm south of it
among the ring node's logic. Repair could not help, since every start net was
dont_touch. The patch now opens the start nets that the copied logic loads to
buffering (not the clock, reset and scan nets of new registers), and repair put
a buf_4 behind input5064.

The frozen failures are the change itself: the three new registers and the
spare flip-flops are new clock tree cells to the check, although the spares'
clock pins are tied, and the sweep removes 11 gates of the old logic of
ring_out_data[3]. Each is now listed under frozen.except with its reason.

Other figures of the run: setup +0.907 ns and hold +0.107 ns (as the start's),
skew 0.518 ns, 849 cells added (2.03% of 41,809), none moved or resized.

Not checked in this run: the project's own checks, and the spare report, which
did not exist yet.
