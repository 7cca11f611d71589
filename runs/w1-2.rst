w1-2: the derivative's clock tree and route stage
=================================================

The tree and route stages of trencher_vr_w1 on the spread floorplan, in the
working build at four threads, from commit 6c0ca33 to the commits of this run.
A layout from synthesis to the tree stage takes about four minutes, the route
stage up to its overflow check three more.

Skip engine gates
-----------------

The staged and live masks each sat behind one gate (1,058 and 1,088 flops),
and the live masks' gate drove 11 gate buffers with 0.717 ns of delay at ss,
the latest branch of the first tree. Each mask is now clocked in eight slices,
a gate to each: 66 staged pairs a lane (132 flops, the first slice with the
four fine shift bits), or four live groups with their flags (136 flops). The
enables are those of the single gates, so the function is unchanged.

==================================== ======================================
Check                                Result
==================================== ======================================
bench, all twelve runs               pass in the simulator on seeds 1, 2, 3;
                                     workload at 2.000000 sustained samples
                                     per fed cycle
sign-off's function check            lock, design, bench, coverage pass;
                                     mutants 27 of 30 and 19 of 20, as before
synthesis                            53,119 cells (53,864 before), 12,814
                                     registers; the skip engine 24,086
                                     (24,958)
equivalence of the placed netlist    ``make w1-equivalence``, exit 0
==================================== ======================================

The 872 cells that the skip engine lost in synthesis were not traced.

Tree
----

The tree script is now the derivative's own (trencher_vr_w1/cts.tcl), with
trencher_vr_p1's hubs, branches, taps, leaves and pads. The log lists
the latest gates before balancing, which named each cause below. On the split
RTL, at ss on the placement's wires (read channel of 70 µm):

====================================================== ===== ====== ================ ======== =====
Tree                                                   Hubs  Roots  Ungated / gated  Latest   Pads
                                                                    before balancing
====================================================== ===== ====== ================ ======== =====
trencher_vr_p1's tree, four gates to a hub              32    1     3.288 / 3.632    3.634    749
gate hubs on a root of their own                        32    2     2.913 / 3.667    3.668    799
and up to eight gates within 400 µm to a hub            43    2     2.913 / 3.576    3.534    591
and up to 20 gate hubs to a root, and gate buffers      43    3     2.991 / 3.236    3.219    388
a hub to each gate (span counted from the middle)       108   3     3.279 / 3.418    3.418    337
====================================================== ===== ====== ================ ======== =====

In the fourth row the gate buffers group their leaves within 400 µm. The last
row came of a slip and is kept for its figures.

- One root drove 32 hubs and the 1.1 mm trunk (0.44 pF) with a slew of
  0.71 ns; the ungated sinks were 3.29 ns late before any pad. With the gate
  hubs on a root of their own the branch root drives four hubs and the ungated
  sinks fell to 2.91 ns, the planned 2.9.
- A gate hub of four gates, cut without a span, reached gates up to 1.6 mm
  apart (0.46 pF, 0.73 ns slew). Eight gates within 400 µm to a hub leave each
  hub one long wire to a group, but 39 gate hubs on one root gave it 0.80 ns
  of slew; two roots of up to 20 hubs bring that to 0.52 to 0.56 ns.
- ring_node.bank[0] and [1] (166 flops each) have registers up to 1.2 mm
  from their gate, and one gate buffer drove leaves over that reach with
  0.47 to 0.56 ns of slew. Gate buffers now group leaves within a tap's span,
  all still beside the gate.

With the read channel of 100 µm (below), the tree of the final settings has 43
hubs on three roots, 46 branches, 107 taps, 239 gate buffers, 2,105 leaves and
438 pads. Before balancing the latest ungated register is at 3.038 ns and the
latest gated one at 3.262 ns, behind u_frame_writer.beat_gate[5]; after it
the latest register is at 3.257 ns, against the 3.35 ns at which the first
tree is judged.

=================================== ======================= =======================
Figure at ss, placement's wires     w1-1                    this run
=================================== ======================= =======================
roots, slew                         1, 0.672 ns             3, 0.329 to 0.548 ns
hubs (for branches, for gates)      29 (4, 25)              43 (4, 39)
pads                                751                     438
earliest and latest register        3.016, 3.679 ns         2.840, 3.257 ns
ungated sinks, median and latest    3.392, 3.572 ns         3.030, 3.175 ns
gated sinks, median and latest      3.381, 3.679 ns         3.015, 3.257 ns
hold at ss, tt, ff                  +0.287, +0.165,         +0.228, +0.143,
                                    +0.100 ns               +0.100 ns
=================================== ======================= =======================

Every clock pin is counted here (one in four in w1-1). The latest branch, the
live masks' gate in w1-1 and u_frame_writer.beat_gate[5] now:

=================== ============================ ============================
Stage               w1-1: loads, slew, delay     this run: loads, slew, delay
=================== ============================ ============================
root                29 hubs, 0.672, 0.740 ns     20 gate hubs, 0.548, 0.722 ns
gate hub            4 gates, 0.412, 0.849 ns     8 gates, 0.530, 0.792 ns
gate                11, 0.439, 0.717 ns          2, 0.129, 0.538 ns
gate buffer         10, 0.404, 0.598 ns          10, 0.283, 0.442 ns
leaf                12, 0.098, 0.406 ns          6, 0.079, 0.344 ns
=================== ============================ ============================

The clock check (``make w1-check-clocks W1_CLOCK_DEF=build/trencher_vr_w1/cts.def``)
on the tree stage's DEF, wires estimated from placement, both modes alike:

========== ============== ====== ====== ====== ====== ================================
Clock      Corner         Min    Max    Skew   Mean   Port register farthest from the
                                                      mean
========== ============== ====== ====== ====== ====== ================================
clk        ss_100C_1v60   2.705  3.102  0.397  2.879  -0.148, u_compositor.recent_data[46]
clk        tt_025C_1v80   1.510  1.781  0.270  1.644  -0.079, u_compositor.recent_data[46]
clk        ff_n40C_1v95   1.023  1.227  0.204  1.127  +0.056, u_slice_loader.input_beat[70]
ring_clk   ss_100C_1v60   2.990  3.094  0.104  3.048  -0.057, u_ring_node.table_refused[26]
ring_clk   tt_025C_1v80   1.700  1.763  0.063  1.740  -0.023, u_ring_node.screen_x0[6]
ring_clk   ff_n40C_1v95   1.157  1.208  0.051  1.189  -0.021, u_ring_node.screen_x0[6]
========== ============== ====== ====== ====== ====== ================================

Every clock is within the limits (insertion 3.5 ns, skew 0.6 ns, port
registers 0.38 ns from the mean), and the 112 gates of clk hang on the nets of
the 43 hubs. ``make w1-test-check-clocks`` on the same layout moves
u_bank_even.u_gate0 behind a leaf, and the check fails on it
(``FAIL gates/u_bank_even.u_gate0.u_gate``).

Floorplan and placement for routing
-----------------------------------

On the split RTL and w1-1's floorplan, 1,516 tracks lay over the adjusted
capacity at placement, 1,100 of them in the read channel between u_line1_odd
and u_line1_even, where the line buffer's captured data and the warp's
across wires run east. The read channel now takes 30 µm from the north strip
(100 µm, north strip 94.7 µm); the floorplan check passes its 101 items and
the placed netlist is equivalent to the RTL. At placement the blend loop meets
by 0.385 ns, the search by 0.181 ns, and every path at ss (the warp's
across_bottom, which missed by 0.527 ns with the channel of 70 µm, now meets);
the farthest din0 flip-flop lies 1,867.5 µm from the compositor.

Overflow is given in tracks over the adjusted capacity (gcells or edges where
counted), at placement by the judge, then at the route stage's first global
route and after its repair. In every run each edge over the adjusted
capacity still had free tracks, so none lay over the full capacity.

=========================================== ============== ========== ===============================
Layout                                      Placement      First      After repair
                                                           route
=========================================== ============== ========== ===============================
read channel 70 µm                          1,516 (866)    1,658      1,179 gcells (setup and hold)
read channel 100 µm (chosen)                874 (733)      883        1,133 (640 gcells) after setup,
                                                                      1,136 (667 gcells) after hold
the same with the tree stage's recovery     874 (733)      883        1,116 (657 gcells) after setup,
                                                                      1,488 (839 gcells) after hold
and corner squares of 100 µm                448 (408)      1,997      2,056 (1,599 gcells)
and routability-driven placement            346 (317)      2,148      2,226 (1,674 gcells)
and a third channel of 140 µm               13,609         not run
                                            (6,857)
and a middle channel of 220 µm              545 (451)      1,559      1,901 (1,199 gcells) after setup,
                                                                      2,371 (1,377 gcells) after hold
=========================================== ============== ========== ===============================

The rows from the second on ran with the tree stage's recovery, which sized
no cell down on the chosen layout and on the corner squares' one, and 1,242
cells on the middle channel's. The routability-driven placement swells cells in full where global routes
against the adjusted capacity are congested. The judge at placement does not
foretell the route stage: the corner squares and that placement each halved
the placement's overflow and more than doubled that of the route stage, where
the tree's cells, about 1,000 setup buffers and over 6,000 upsized cells fill
the room that they had left. The third channel of 140 µm, taken from the
north strip (65 µm left), overflowed by 13,609 tracks at placement, most of
them at x 800 to 1,400 µm and y 1,300 to 1,700 µm, under the banks; the cause
was not traced, and the run was stopped at the tree. A middle channel of
220 µm moves the middle column 30 µm west and widens the gap between
u_line1_even and the notch to 210 µm; the crowding stayed at the field's
southeast corner (1,008 tracks within x 1,600 to 1,800 µm, y 1,000 to
1,100 µm) and grew.

trencher_vr_p1's relief rounds, tried on the chosen layout after setup repair,
did not converge (657, 550 and 610 gcells after two rounds) and were stopped
and left out of the route stage.

Route stage
-----------

``make w1-route`` routes the tree stage's database globally, repairs design
rules and setup on those routes with the port cells held, then hold at ss,
tt and ff, and stops before detailed routing when a gcell is left over the
adjusted capacity. On the chosen layout it stops there::

  [INFO GRT-9010] 650 gcell edges exceed the adjusted capacity by 883 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (1669.8, 1007.4) (1697.4, 1035.0) um: 140% of what detailed routing can fill
  route: 640 gcells over the adjusted capacity after setup repair
  [INFO RSZ-0032] Inserted 2361 hold buffers.
  [INFO GRT-9010] 829 gcell edges exceed the adjusted capacity by 1136 tracks; all have free tracks.
  Error: route.tcl, 68 route: 667 gcells over the adjusted capacity before detailed routing

695 of the 1,136 tracks lie within x 1,600 to 1,800 µm and y 1,000 to
1,100 µm, the southeast corner of the skip engine's field, where the northeast
corner of u_line1_even (1,686, 1,004 µm) and the notch's core corner (1,876,
1,074 µm) pinch it. Of the nets through those gcells, 68% are the skip
engine's own or reach it through repair buffers, and 18% are scan links; the
rest run from the field to the ring node and the line buffer (counted on the
run with recovery, after setup repair). Around that corner, x 1,600 to
2,000 µm and y 900 to 1,300 µm, lie 297 more, the middle of the tree (x 800 to 1,000 µm, y 900 to
1,100 µm), where the 43 hubs and 46 branches stand, holds 20, and the read
channel 21. Hold repair added 2,361 buffers for 830 endpoints within 0.1 ns
at some corner (worst -0.164 ns, at the scan input of
u_ring_node.bank[0].value[163]).

The tree stage without recovery places the same cells at the same sites as
with it, since recovery sized none down; only the names of its hold buffers
differ. The route stage's repair then took another course, and its overflow
before detailed routing came out at 667 gcells instead of 839: the hold
buffers added 3 tracks where they had added 372. Figures of this size move
with such incidental changes, so a change to the layout is judged by a margin
well beyond them.

Slack on a new global route of the route stage's last database
(build/trencher_vr_w1/route_global.odb), in ns:

============= ============== ============== ==============
Mode          ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
============= ============== ============== ==============
func, setup   +0.099         +4.509         +5.099
func, hold    +0.284         +0.144         +0.041
shift, setup  +3.377         +10.394        +11.534
shift, hold   +0.284         +0.144         +0.041
============= ============== ============== ==============

The blend loop meets at ss by 0.239 ns (u_line_buffer.read_slot_stage[4] to
line_din0[26]) and the search by 0.181 ns (staged_fine[1] to
live_slice[0].one_left[1]). The stage's own incremental routes read hold at
ff as +0.112 ns, this new route as +0.041 ns. The write data that w1-1 saw at
1.5 to 1.8 ns of slew on the tree stage's global route is buffered by the
route stage's design repair (204 buffers on 163 nets). That route gives 1,032 tracks over
the adjusted capacity where the stage's own incremental route gave 1,136, and
none over the full capacity.

Pictures: runs/w1-2-tree.png, the tree stage's cells by unit (colours as in
w1-1), and runs/w1-2-congestion.png, the route stage's first global route
against the adjusted capacity, with the gcells left over it before detailed
routing marked.

Unfinished and unchecked
------------------------

- Detailed routing was not started, so there is no routed database, ECO
  stage, final DEF or GDS, and the clock check ran on the tree stage's wires
  estimated from placement, not on extracted ones. ``make w1-finish``,
  ``w1-gds`` and ``w1-routed-picture`` have not run.
- The southeast corner of the skip engine's field keeps most of the 667
  gcells over the adjusted capacity, and none of the floorplan and placement
  changes above moved it. The crowding is the skip engine's own wiring where it meets the
  ring node and the line buffer; room for it, such as a field that does not
  end at the notch's corner, and the 830 hold endpoints of the route stage
  (scan links among them) are the next things to look into.
- Recovery after the tree resized no cell on the chosen layout (before 1.038,
  kept 1.038 ns), so it was taken out of the tree stage; it had resized 146 to
  1,242 cells on other layouts, with no power measured. The route stage
  has none either.
- Sign-off's early, slack and electrical checks and the scan shift were not
  run on the derivative.
