cts-1: clock tree settings
==========================

The first clock trees, built on the placed database by the tree builder with a
root buffer at the clk pin, a double-width trunk and a bound on skew. The pin
is moved along the north edge of the left leg to the middle of the clk sinks'
bounding box (x = 1,043 µm on the current netlist), so that the trunk runs
straight down to the first branch. Every figure below is measured by
``make check-clocks`` on the routed and extracted layout, and is the clock
latency at the pin, midway between early and late arrival, with the top
level's driver (buf_2) included. The driver alone takes about 0.24 ns at
ss_100C_1v60.

Settings
--------

The netlist changed three times while the settings were tried, so each sweep
was repeated on a frozen placement of one netlist. The builder is
deterministic for one placement and one setting, but its result moves by up to
1.4 ns between neighbouring settings, and the best setting for one netlist is
not the best for the next.

============================= ========== ========== ============ ==============
Settings (sinks/µm/slew)      Netlist    Latency    Skew (ss)    Sink slew (tt)
============================= ========== ========== ============ ==============
40 / 150 / none               B          3.718 ns   0.340 ns     0.181 ns
40 / 150 / none, leaves up    B          3.746 ns   0.355 ns     0.179 ns
40 / 150 / 0.22 ns            B          3.479 ns   0.309 ns     0.127 ns
30 / 120 / 0.22 ns            B          4.899 ns   0.445 ns     0.117 ns
30 / 120 / 0.25 ns            B          3.528 ns   0.373 ns     0.134 ns
40 / 150 / none, skew 0.2     B          5.142 ns   0.598 ns     0.181 ns
40 / 150 / none, clkbuf_8     B          3.897 ns   0.421 ns     0.234 ns
40 / 150 / 0.22 ns            C          4.187 ns   0.410 ns     n/a
40 / 150 / 0.25 ns            C          4.193 ns   0.473 ns     0.134 ns
40 / 150 / 0.30 ns            C          3.637 ns   0.288 ns     0.169 ns
24 / 100 / 0.30 ns            C          3.984 ns   0.234 ns     0.122 ns
24 / 100 / 0.30 ns            D          3.946 ns   0.454 ns     0.122 ns
============================= ========== ========== ============ ==============

Netlist B is 86e0795 with the units still in work, C is 2afe2a1 with the
skip engine in work (RTL sha256 21addda834c3) and D is 3d11ee8 (12920228125a).
"Leaves up" swaps the leaf buffers of the late and slow sinks for clkbuf_16
after the tree is built, and "clkbuf_8" is the root buffer.

Only the 40/150/0.22 ns tree on netlist B met the 3.5 ns insertion delay. The
sink slew bound is needed for sign-off's 150 ps at typical: without it the
routed leaves reach 0.18 ns at tt_025C_1v80. With it, the tree gets one or two
more levels and the latency rises. The 24/100/0.30 ns setting is kept because
it met the slew on both later netlists with the least latency.

Diagnosis
---------

The late sinks are not the farthest ones. On netlist B the slice loader's
occupancy registers at (230, 1,370) µm arrive 0.39 ns after the line buffer's
registers in the southwest corner, which are farther from the pin::

  3.5596  u_slice_loader.occupancy[1743]$_DFF_PN0_/CLK   (246, 1382)
  3.1745  u_line_buffer.line_addr0[8]$_DFF_P_/CLK       (143, 60)

The tree has 8 to 12 levels of clkbuf_16 and clkbuf_8, each 0.35 to 0.5 ns at
ss_100C_1v60, and the builder adds single-fanout stages near the first branch.
Its own report of skew (CTS-0912, 519 ps on netlist C) ran over the 0.3 ns
bound while the builder called the bound met.

Other attempts
--------------

Three other ways were tried on netlist B, each judged on the placement
estimate, and none came closer than the builder alone:

* A root buffer at the pin and a second one at the middle of the sinks, with
  the tree built below the second buffer and every gated net listed. The
  gated branches were then built apart and not balanced against the rest:
  4.23 to 5.78 ns.
* The same, with the gated branches built first so that the main tree saw the
  gates as sinks with their own delay: 4.82 to 5.02 ns.
* The layout tool's own pass that evens out a built tree, after the builder:
  it changed six cells and left the routed latency where it was.

Not checked
-----------

Clock-path slew at every pin of the tree is not limited by the constraints, so
``check-clocks`` lists only the sinks' slew. The typical corner's 150 ps at the
clock pins is sign-off's figure and is met on netlist D.
