grade-skew: clock skew of the grade at release 1.1
==================================================

The 90 MHz grade keeps the base revision's die, macros and pins, with the clk
pin at x = 1,055.01 µm on the north edge of the left leg, where the base's tree
put it. The flow builds the grade's own tree of clk under that pin: a root at
(1060, 2128) µm, four hubs and 37 branches in the middle of the sinks, 93 taps,
746 leaves and 78 pads. At ss_100C_1v60 its skew is 0.589 ns in sign-off,
11 ps under the 0.6 ns limit of the specification, against 0.518 ns for the
base. Nothing was rebuilt for this record.

Reports read
------------

The grade's figures are from its sign-off on the release 1.1 layout (commit
f799b2f), in build/signoff/trencher_vr_90. Its report.json names sign-off
1.6d, and its inputs carry the checksums of runs/release-1.1.sha256
(synthesized netlist 84ed762e..., final DEF 35f2a28c...). That run was made
before runs/signoff.csv had a row for the grade (grade-4), so the record check
is its only failure. The --release run of rel-1.1 on the same layout reports
the same figure. The base's figures are from its sign-off on the release 1.0
DEF (7eb59479...) in build/signoff/trencher_vr::

  clock_skew_ns     0.588653   (trencher_vr_90)
  clock_skew_ns     0.518194   (trencher_vr)

The flow's own clock check, with the flow's extraction and the SRAM clock pins
included, gives a smaller spread between the same two registers::

  clock     corner         sinks   min_ns   max_ns  skew_ns  mean_ns
  clk       ss_100C_1v60    8238    2.331    2.883    0.551    2.620

The paths below were timed in a read-only session of the layout tool on the
final DEF with sign-off's ss_100C_1v60 parasitics. Each arrival is taken midway
between the early and late arrival, as both checks take it, and the two end
arrivals agree with sign-off's within 1 ps. The latest register is one of 24
occupancy registers of the slice loader at the west edge of the left leg::

  buffer             cell        at (µm)        input (ns)   drives
  clock_root8023     clkbuf_16   (1060, 2128)   0.176        4 hubs
  clock_hub8022      clkbuf_16   (1065, 1035)   0.740        6 branches, a pad, 3 clock gates, 572 µm
  clock_branch7989   clkbuf_16   (1087, 1035)   1.259        8 taps, 1,769 µm, 0.344 pF
  clock_tap7808      clkbuf_16   (85, 1394)     2.040        10 leaves, all clkbuf_16
  clock_leaf6703     clkbuf_16   (130, 1432)    2.688        24 registers
  u_slice_loader.occupancy[1073]$_DFF_PN0_/CLK  3.094

The earliest is a capture register of the line buffer beside the SRAMs in the
southwest, on a leaf of its own::

  buffer             cell        at (µm)        input (ns)   drives
  clock_root8023     clkbuf_16   (1060, 2128)   0.176        4 hubs
  clock_hub8020      clkbuf_16   (1054, 1035)   0.740        6 branches, 4 pads, 62 µm
  clock_branch7951   clkbuf_16   (1064, 1019)   1.159        a tap and a pad, 1,842 µm, 0.315 pF
  clock_tap7772      clkbuf_16   (266, 543)     1.779        10 leaves, 9 clkbuf_4, 1 clkbuf_8
  clock_leaf6425     clkbuf_4    (251, 578)     2.265        1 register
  u_line_buffer.captured[7]$_DFF_P_/CLK         2.505

Cause
-----

Both registers hang on the same root and trunk, so the place of the clk pin
cancels out of the skew. grade-2 measured the same 0.551 ns in the flow's
check with the pin at the grade's own 1,032.47 µm and at the base's
1,055.01 µm. Both are also about equally far from the hubs, 1,354 µm and
1,254 µm along the wires' axes from their branch. The difference is in the
loading at every level below the root. The latest path runs through the hub
that also carries the three clock gates, the branch with the most taps, a tap
of ten full leaves and a full leaf. The earliest runs through a hub whose
branches stand beside it, a branch of one tap and one pad, a tap of small
leaves and a leaf of one register. The hub, branch, tap and leaf stages of the latest path
are 0.100, 0.160, 0.162 and 0.166 ns slower, which makes the 0.589 ns.

Three effects put the earliest register where it is:

* The leaves of clock_tap7772 hold 1 to 12 registers each, and four of them
  hold one register. The tree stage steps an early leaf down to clkbuf_8 and
  clkbuf_4, which here unloads the tap (0.022 pF of leaf inputs, against
  0.070 pF for ten clkbuf_16) more than it slows the leaves. With the ten leaves
  put back to clkbuf_16 in the same session, captured[7] arrives at 2.589 ns
  instead of 2.505 ns.
* The pads are placed before the leaves are stepped down. The tap was then
  within the 0.3 ns pad threshold and got none. On the placement estimates of
  the final tree its registers arrive 0.341 ns before the latest one.
* The tree is balanced on placement estimates, where the grade's skew was
  0.401 ns and the base's 0.418 ns. The routed branch7951 came out lighter
  than estimated (0.258 pF in the flow's extraction, against 0.311 pF), and
  branch7989 slightly heavier (0.287 pF, against 0.278 pF). In the flow's
  check the earliest register moved 0.131 ns earlier and the latest 0.020 ns
  later, where the base's moved 0.041 and 0.001 ns earlier. Sign-off's
  extraction slows every stage, and the loaded ones more. Its hub, branch and
  tap stages of the latest path gain 0.011 to 0.015 ns each over those of the
  earliest, which adds another 0.038 ns.

The four line buffer registers on single-register leaves (captured[7], [34],
[3] and [42], 2.505 to 2.513 ns) are the four earliest of the block. The next
is u_compositor.older_enable[1] at 2.522 ns, so without them the skew would be
0.572 ns. On the late side, the grade's placement put the slice loader's
occupancy registers against the west edge, 180 µm west of the base's latest
leaf, and its branch has 63 µm more wire.

The hold buffers of the grade's 0.15 ns repair margin do not set the skew. Of
its 28 clkdlybuf cells (11 in the base), 4 are hold buffers and 24 are input
buffers of s_axis ports. None is on a clock net, the tree is
kept from repair, and grade-3 saw 0.551 ns in the flow's check with hold
margins of 0.1, 0.15 and 0.2 ns.

Results
-------

Sign-off figures are at ss_100C_1v60 unless a corner is given. Arrivals are
those of the session above.

================================= ================================== ==================================
Figure                            trencher_vr (release 1.0)          trencher_vr_90 (release 1.1)
================================= ================================== ==================================
clk skew, sign-off (ss, tt, ff)   0.518, 0.315, 0.222 ns             0.589, 0.353, 0.245 ns
clk skew, own check (ss, tt, ff)  0.455, 0.312, 0.237 ns             0.551, 0.336, 0.246 ns
clk skew, placement estimates     0.418 ns                           0.401 ns
latest register                   u_slice_loader.occupancy[1743]     u_slice_loader.occupancy[1073]
its place                         (302, 1549) µm                     (128, 1454) µm
its arrival                       3.059 ns                           3.094 ns
its branch                        8 taps, 1,706 µm, 0.318 pF         8 taps, 1,769 µm, 0.344 pF
its tap and leaf                  10 clkbuf_16 leaves, 24 registers  10 clkbuf_16 leaves, 24 registers
earliest register                 u_ring_node.bank[0].value[2]       u_line_buffer.captured[7]
its place                         (1654, 1010) µm                    (254, 575) µm
its arrival                       2.540 ns                           2.505 ns
its path below the hub            clock gate, gate buffer of 21      branch of a tap and a pad, tap of
                                  leaves, clkbuf_4 of 3 registers    small leaves, clkbuf_4 of 1 register
clk pin and root                  1,055.01 µm, (1060, 2128) µm       1,055.01 µm, (1060, 2128) µm
hubs, branches, taps, pads        3, 32, 96, 70                      4, 37, 93, 78
leaves, of one register           731, 74                            746, 83
clkdlybuf cells, on clock nets    11, 0                              28, 0
================================= ================================== ==================================

Not checked
-----------

No change to the tree was built. The clkbuf_16 figure for tap7772's leaves is
a cell swap in memory on the routed layout, with the wires' parasitics as
routed, and only captured[7] was timed after it. The paths were traced at
ss_100C_1v60 in the functional mode only. The shift mode has the same tree
and the same figures in both checks. With 11 ps left, any change to the grade's
placement or tree must be read against the limit again.
