cts-2: own tree of clk
======================

The tree of clk is now built by the flow's clock-tree script rather than by the
tree builder, which keeps only the tree of ring_clk. The run was made on the
RTL of 3d11ee8 (sha256 of the design files 12920228125a), synthesized with the
zero-drive cells barred as in 993660f, as
``make BUILD=build/ctswork THREADS=8 finish gds check-clocks``. It took 93 s
from the placed database to the GDS and the clock check. Every clock figure
below is from ``make check-clocks`` on the routed and extracted layout.

Cause
-----

On this netlist the builder's tree, with the script and settings of cts-1,
reached 5.077 ns at ss_100C_1v60, against 3.987 ns for layout-1 on the netlist
before. Its paths had 12 to 14 levels. A clock buffer takes about 0.25 ns at
the slow corner before it drives any load (clkbuf_16 is 0.26 ns at 20 fF and
0.46 ns at 200 fF in the kit's Liberty), so every level costs 0.33 to 0.46 ns
whatever its load. Half of the buffers on the latest path drove one or two
others, 32 buffers of the tree drove a single one, and the path ran down the
trunk to the middle of the die and back up to the northwest::

  buffer                 cell        at (µm)        input (ns)   drives
  clkbuf_0_clk           clkbuf_16   (1033, 2103)   0.199        1
  clkbuf_1_0_0_clk       clkbuf_16   (1118, 1591)   0.605        1
  clkbuf_2_0_0_clk       clkbuf_8    (972, 1055)    1.037        2
  clkbuf_3_0_0_clk       clkbuf_16   (967, 996)     1.398        1
  clkbuf_4_0_0_clk       clkbuf_8    (507, 1126)    1.772        1
  clkbuf_5_0_0_clk       clkbuf_16   (329, 1091)    2.144        3
  clkbuf_6_1_0_clk       clkbuf_8    (335, 1357)    2.583        1
  (four more)
  clkbuf_leaf_156_clk    clkbuf_8    (580, 1529)    4.689        12
  u_slice_loader.occupancy[643]$_DFF_PN0_/CLK       5.077

The three clock gates of clk were tapped about 1.3 ns before the last register,
with a tree of two or three levels behind each, the first a single buffer. The
number of levels, and so the insertion delay, followed the builder's own
clustering, which is why neighbouring settings and netlists moved it by a
nanosecond.

Fix
---

The clk pin stays above the middle of the sinks. The root (clkbuf_16) stands
under the pin and drives the trunk, 1.1 mm at double width and spacing, to
four hubs in the middle of the sinks. The hubs feed the three clock gates and
35 branches that stand beside them. Each branch drives up to 8 taps whose
bounding box, with the branch, spans at most 1,500 µm (width plus height), so
far taps get branches of their own. Each tap drives up to 10 leaves within a
span of 400 µm, and each leaf up to 24 registers or SRAM clock pins within
100 µm. Groups are cut at the median across the longer side, and each buffer
is placed at its group's centroid. Each gate (now sdlclkp_4) drives a clkbuf_16 beside it, which feeds
the gate's own leaves, so that its registers see three cells after the hub
like the rest. Every path has five to eight cells from the pin, against 12 to
14 before.

The tree is then evened out on the placement estimates. A branch, tap or gate
buffer whose registers all arrive over 0.3 ns before the latest one gets a
clkbuf_2 in front (130 in all, two at most for a tap), and a leaf whose
registers arrive over 0.1 ns early steps down to clkbuf_8 or clkbuf_4, unless
that makes it the latest or takes its clock slew at ss over 0.18 ns. The cells
of the tree are then kept from repair. Hubs and branches have double spacing
but the default width. At double width they were stepped between met3 and met4
through the central channel and routed up to 0.14 ns later than estimated.

The latest register now has this path::

  buffer             cell        at (µm)        input (ns)   drives
  clock_root7447     clkbuf_16   (1055, 2127)   0.176        4
  clock_hub7444      clkbuf_16   (1059, 1034)   0.733        10
  clock_pad7480      clkbuf_2    (1059, 1050)   1.114        1
  clock_branch7405   clkbuf_16   (1059, 1042)   1.336        8
  clock_pad7562      clkbuf_2    (1155, 384)    1.823        1
  clock_pad7666      clkbuf_2    (1156, 384)    2.114        1
  clock_tap7256      clkbuf_16   (1155, 381)    2.311        2
  clock_leaf6501     clkbuf_4    (1154, 280)    2.568        6
  u_compositor.recent_data[34]$_DFF_P_/CLK      2.893

Its branch and tap were early on the estimates and got three pads, and the
route made them the latest, 0.4 ns after the earliest registers, which are the
38 behind the status gate.

Results
-------

Both columns are on the same placement. The clock figures are the same in the
functional and the shift mode.

============================== ============================ ============================
Figure                         Builder's tree (cts-1)       Own tree
============================== ============================ ============================
clk latency, max (ss, tt, ff)  5.077, 2.936, 2.034 ns       2.893, 1.675, 1.160 ns
clk skew (ss, tt, ff)          0.484, 0.298, 0.216 ns       0.400, 0.268, 0.197 ns
port registers from the mean   -0.239, -0.147, -0.105 ns    +0.123, -0.089, -0.074 ns
clock-pin slew (ss, tt, ff)    0.183, 0.120, 0.092 ns       0.189, 0.123, 0.098 ns
ring_clk latency, skew (ss)    2.495, 0.172 ns              2.516, 0.188 ns
setup slack (ss, tt, ff)       +1.197, +4.492, +5.462 ns    +0.947, +4.577, +5.397 ns
hold slack (ss, tt, ff)        +0.387, +0.180, +0.108 ns    +0.349, +0.164, +0.083 ns
cells in the tree of clk       826                          987 (130 of them clkbuf_2)
overflow, first global route   7 tracks on 7 edges          13 tracks on 10 edges
router violations, antennas    0, 0                         0, 0
standard cells                 42,733 (499,904 µm²)         42,058 (498,771 µm²)
============================== ============================ ============================

The standard cells leave out taps, filler and decap. The setup slack at ss fell
by 0.25 ns. The worst path now runs inside the line buffer into line_din0, and
its capture clock arrives 0.38 ns before its launch clock, derates included.

Neighbouring settings were tried one at a time on the same placement, each to
the routed layout. The insertion delay stayed between 2.77 and 2.96 ns and the
skew between 0.40 and 0.50 ns:

============================== ============== ============== ==============
Setting and values             Latency (ss)   Skew (ss)      Setup (ss)
============================== ============== ============== ==============
as committed                   2.893 ns       0.400 ns       +0.947 ns
registers per leaf 20, 28      2.778, 2.847   0.449, 0.489   +1.208, +1.229
leaves per tap 8, 12           2.830, 2.774   0.402, 0.464   +0.666, +1.215
taps per branch 6, 10          2.854, 2.948   0.433, 0.482   +0.817, +1.205
branch span 1,200, 1,800 µm    2.959, 2.768   0.501, 0.403   +1.064, +1.327
pad threshold 0.25, 0.35 ns    2.947, 2.838   0.459, 0.467   +0.799, +0.879
leaf span 150 µm               2.810          0.474          +1.337
============================== ============== ============== ==============

Other attempts
--------------

Each was judged after the tree and repair on the placement estimates, and the
third and fourth also routed:

* A hand-placed top (root, four branches, 16 taps at the centroids of regions of
  equal count) with the builder below, given the tap nets and the gated nets.
  It built four or five levels under each tap, again with single fanouts, and
  did not balance the gated branches against the rest. The registers behind
  the gates reached 5.65 ns.
* The own tree without hubs, every branch on the trunk. The root then drove 45
  loads and took 1.05 ns, against 0.56 ns with four hubs.
* Smaller cells for early branches and taps as well as leaves, on the netlist
  before the zero-drive cells were barred. Taps at clkbuf_8 were the slowest
  stages once routed (up to 0.94 ns), and the routed skew was 0.60 ns.
* Hubs and branches at double width (3.067 ns, skew 0.503 ns) or with no rule
  (2.950 ns, skew 0.463 ns).
* Evening out on the estimates of a first global route. These were 0.06 to
  0.39 ns pessimistic at the taps, a wider spread than the placement
  estimates' ±0.14 ns, and were not used.

Not checked
-----------

Sign-off's clocks and slack checks were not run on this layout. On layout-1
sign-off's skew was 0.08 ns over the flow's, which would leave this tree
about 0.12 ns under the 0.6 ns limit. The kit's DRC and LVS, IR drop, power and
the shift mode's timing were not run. The equivalence job covers the placed
netlist only, so the clock gates resized to sdlclkp_4 and the new clock
buffers are not proved.
