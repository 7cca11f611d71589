Integration
===========

trencher-vr is delivered as one hard macro with the cell name trencher_vr, in
two revisions at 78 MHz that differ only in the edge of the frame-memory pins
and in the port budgets that follow from it, and in a speed grade at 90 MHz
with the pins and outline of the base revision. All three are the same module,
so the top level uses one of them. The cell is named trencher_vr in the
abstract, the timing models, the netlist and the GDS of each, and only the file
names carry the level (trencher_vr, trencher_vr_eco or trencher_vr_90). The
section Speed grade trencher_vr_90 gives what differs in the grade. The f1
revisions, trencher_vr_f1 and trencher_vr_eco_f1, replace trencher_vr and
trencher_vr_eco with the same pins, outline and views, STATUS[3] and spare
cells added (section Functional ECO f1). The m1 revisions, trencher_vr_m1 and
trencher_vr_eco_m1, replace the f1 revisions in turn, with CTRL[1] (hold on
write error) made in the interconnect alone from the f1 spares (section
Metal-only ECO m1). The area derivative trencher_vr_a1 has the function of the
m1 revisions on a smaller L of its own, with the same notch, pin edges, pin
order, budgets and supply grid (section Area derivative trencher_vr_a1).

The outline is an L inside a bounding box of 2,813.36 µm x 2,148.80 µm. The
northeast notch reaches from (1,875.88, 1,074.40) to the corner of the box,
937.48 µm wide and 1,074.40 µm high. It holds nothing of the block on any layer
and is left for the scan converter. Coordinates are in µm from the die's
southwest corner.

Pins
----

Signal pins are on met2 on the north and south edges (0.14 µm x 0.485 µm) and
on met3 on the west and east edges (0.8 µm x 0.3 µm). The table gives the span
that each group occupies. The exact position of every pin is in the abstract of
each revision.

===================== ========================================= ===== ===== =============================== ===============================
Edge                  Pins                                      Count Layer trencher_vr                     trencher_vr_eco
===================== ========================================= ===== ===== =============================== ===============================
north, left leg       clk, rst_n, ring_clk, ring_rst_n,         56    met2  x from 70.15 to 1,815.39        unchanged
                      ring_in_valid, ring_in_data[15:0],
                      ring_out_valid, ring_out_data[15:0],
                      scan_en, test_mode, scan_in[7:0],
                      scan_out[7:0]
west, upper half      s_axis_tvalid, s_axis_tready,             77    met3  y from 1,741.14 to 1,984.58     unchanged
                      s_axis_tdata[63:0], s_axis_tkeep[7:0],
                      s_axis_tlast, s_axis_tuser[1:0]
south, eastern third  m_axi_* (trencher_vr)                     126   met2  x from 1,876.11 to 1,992.03     none
east, lower leg       m_axi_* (trencher_vr_eco)                 126   met3  none                            y from 60.18 to 230.18
===================== ========================================= ===== ===== =============================== ===============================

The pins of a group are not in bus order. The order is the one that the layout
gave and is read from the abstract. In trencher_vr_eco the m_axi pins keep the
order of trencher_vr, continued round the southeast corner. The pin that is
westmost on the south edge in trencher_vr is southmost on the east edge, and the
others follow northwards on every second met3 track (1.36 µm), starting 60 µm
above the die's south edge.

No pin lies on the edges of the notch, on the east edge of the left leg or
anywhere else. Every pin other than m_axi_* is in the same place in both
revisions.

Supply
------

The supply pins are the met5 straps of VPWR and VGND. They run east and west,
3.2 µm wide, at a pitch of 60 µm for each net, with VPWR and VGND alternating
30 µm apart. The lowest VGND strap spans y = 24.28 to 27.48 and the lowest VPWR
strap y = 54.28 to 57.48. Every strap starts at x = 10.12. In the lower leg the
straps run to x = 2,803.24, and in the upper half they stop at x = 1,874.28,
short of the notch. There are 36 VGND and 35 VPWR straps. The straps are the top
level's grid over the block. The top level continues them at the same pitch and
offset and can connect to them anywhere along their length.

The block uses no met5 for signals. Its own signals and clocks stay on met1 to
met4. The abstract obstructs li1 to met4 over the whole L, except for a
clearance of the layer's minimum spacing round each pin, and puts no obstruction
on met5, where only the supply pins lie. The top level can therefore route on
met5 over the block between the straps.

The block holds its static drop to 3% of the supply on each rail, measured from
the met5 straps, with each SRAM counted as 5 mW. The drop of the top level's
grid down to the straps adds to it, so the top level's share of the chip's drop
budget must allow for the block's.

Clocks
------

The top level delivers clk and ring_clk to their pins on the north edge. Inside
the block each clock has its own tree, built once for trencher_vr and left
unchanged by the ECO. The insertion delay is held to at most 3.5 ns and the skew
to at most 0.6 ns at every corner.

========== ================ ================ =======================================
Clock      func             shift            Mean arrival at the registers
                                             (ss_100C_1v60, tt_025C_1v80,
                                             ff_n40C_1v95)
========== ================ ================ =======================================
clk        12.8 ns (78 MHz) 40 ns (25 MHz)   2.71 ns, 1.54 ns, 1.03 ns
ring_clk   50 ns (20 MHz)   40 ns (25 MHz)   2.66 ns, 1.47 ns, 0.97 ns
========== ================ ================ =======================================

clk and ring_clk are asynchronous to each other in both modes. The mean
arrivals are those of sign-off's clocks check (run signoff-13), and they are
the same for both revisions to within 2 ps. The
timing models of each corner carry the block's clock tree as their minimum and
maximum clock tree paths, and the top level balances its own tree against them.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's
registers, which is the arrival at the clock pin plus the block's insertion
delay. An input may change at its pin as late as the outside budget after the
mean arrival of the launching edge. An output is valid at its pin by the period
less the outside budget, which leaves the outside budget for the path beyond
the pin. The minimum delay on every port is 0 ns, so an input must not change
before the mean arrival of the edge that launches it, and an output can change
from the mean arrival onwards.

================================ ======= ============ ================ ====================
Ports                            Mode    Clock        trencher_vr      trencher_vr_eco
================================ ======= ============ ================ ====================
s_axis_* inputs and output       func    clk          5.1 ns outside   6.4 ns outside
m_axi_* inputs and outputs       func    clk          5.1 ns outside   6.7 ns outside
ring_in_*, ring_out_*            func    ring_clk     22 ns outside    22 ns outside
scan_in[6:0], scan_out[6:0]      func    clk          5.1 ns outside   5.1 ns outside
scan_in[7], scan_out[7]          func    ring_clk     22 ns outside    22 ns outside
scan_in, scan_out                shift   own clock    10 ns outside    10 ns outside
s_axis_*, m_axi_*                shift   clk          5.1 ns outside   5.1 ns outside
ring_in_*, ring_out_*            shift   ring_clk     22 ns outside    22 ns outside
================================ ======= ============ ================ ====================

The constraints of each revision's views name the register that stands for the
mean arrival of each clock as the reference pin of every port delay. It is the
register nearest the mean at all three corners at once, so the same register
serves every corner.

The registers on port paths are within 0.38 ns of the mean arrival of clk, and
within 0.5 ns of the mean arrival of ring_clk, at every corner. m_axi_awready
and m_axi_wready are not registered inside the block and drive the load enables
of their channel's output registers directly, within the same budget.

Drivers and loads
-----------------

Every input of the block is timed as driven by sky130_fd_sc_hd__buf_2, and every
port, input or output, carries a load of 20 fF. The budgets above hold for these
drivers and loads. The timing models give the arcs for other slews and loads
within the range of their tables, which reach a slew of 1.5 ns at every pin and
an output load of 0.27 pF at the slow corner, 0.13 pF at the typical corner and
0.17 pF at the fast corner.

Resets
------

rst_n resets the core domain and ring_rst_n the ring domain. Both are active
low, may be asserted asynchronously and are released inside the block through a
two-stage synchroniser in their own domain. Each must be held low for at least
16 ring_clk cycles (800 ns), alone or together. rst_n is the ARESETn of both AXI
interfaces, so the stream source and the frame-memory interconnect must be
reset with it. The effect of each reset at the ports is given in the Interface
chapter, section Resets.

Scan
----

=============================== ======================================================
Signal                          Use
=============================== ======================================================
scan_en                         1 during shift, 0 in function. It is buffered inside
                                the block and also enables the clock gates in shift.
test_mode                       1 during test, 0 in function. It bypasses both reset
                                synchronisers, so that rst_n and ring_rst_n act
                                directly.
scan_in[6:0], scan_out[6:0]     chains 0 to 6, on clk
scan_in[7], scan_out[7]         chain 7, on ring_clk
=============================== ======================================================

Both clocks shift at 40 ns. Chains 0 to 6 are balanced to within one flop, and
chain 7 holds every ring_clk flop. The chain order is in the routed netlist of
each revision. The SRAMs are not scanned, and their contents are undefined
after a shift.

Hand-off views
--------------

make handoff writes the views of every level, each into
build/<revision>/handoff/, and fails if any level cannot be built. The views of
trencher_vr_eco are made from its final database, which make eco builds, and
those of trencher_vr_90 from the grade's, which make grade builds. Session logs stay in the logs folder beside the views.

================== ============================================= ==========================================================
View               File                                          How it is made
================== ============================================= ==========================================================
routed database    <revision>.odb, <revision>.def                copied from the final stage of the layout
layout             <revision>.gds                                copied from the final stage, with the kit's cell and SRAM
                                                                 layouts merged and the pin shapes also on the drawing
                                                                 datatype
abstract           <revision>.lef                                written from the routed database by the layout tool,
                                                                 with its obstructions replaced by li1 to met4 over the
                                                                 L, less the pin clearances, and the notch free on every
                                                                 layer
func timing model  <revision>_ss_100C_1v60.lib,                  one layout session for each corner, with only that
                   <revision>_tt_025C_1v80.lib,                  corner's libraries, on that corner's parasitics, from the
                   <revision>_ff_n40C_1v95.lib                   func constraints without set_driving_cell
shift timing model <revision>_shift_ss_100C_1v60.lib,            one layout session for each corner, as for the func
                   <revision>_shift_tt_025C_1v80.lib,            models, from the shift constraints without
                   <revision>_shift_ff_n40C_1v95.lib             set_driving_cell
parasitics         <revision>_<corner>.spef                      extracted from the routed database with the kit's rules
                                                                 that sign-off takes at that corner, maximum RC at
                                                                 ss_100C_1v60, nominal at tt_025C_1v80 and minimum at
                                                                 ff_n40C_1v95
netlist            <revision>.v                                  written from the routed database without filler, decap
                                                                 and tap cells, with the scan chains stitched
constraints        <revision>_func.sdc, <revision>_shift.sdc     the mode's constraints read on the routed database with
                                                                 the tree built and the three corners' parasitics, then
                                                                 written out with every helper procedure resolved
================== ============================================= ==========================================================

Each mode has a timing model for each corner, so the top level loads the
library of the mode and corner that it times. The libraries are named like
their files (trencher_vr_ss_100C_1v60 and trencher_vr_shift_ss_100C_1v60 for
trencher_vr, for example), and each holds the one cell trencher_vr. A timing
model leaves out the driving cell because it would otherwise be counted into
every arc. The setup and hold arcs of the models carry the 5% derates of the
constraints, because the top level puts no derate on a check. Their
clock-to-output arcs and clock tree paths carry none, so that the top level's
own derates apply to them. Each output has a late and an early table, and the
early one is the timing group with an sdf_cond. The models leave out the
exceptions between clk and ring_clk, which no port path crosses.

The shift models are made with both clocks at 40 ns and with scan_en and
test_mode held at 1. They hold the following arcs:

* setup and hold on scan_in[6:0] to clk and on scan_in[7] to ring_clk, and
  clock-to-output from the same clocks on scan_out[6:0] and scan_out[7]
* setup and hold on the other data inputs and clock-to-output on the other
  outputs, to the clock of their interface, as in the func models. The outputs
  that the block drives with a constant (m_axi_awaddr[2:0], m_axi_awlen[7:4],
  m_axi_awsize and m_axi_awburst) have no arc in either mode.
* setup on rst_n to clk and on ring_rst_n to ring_clk, for both edges, because
  with test_mode high each reset reaches its flops directly
* the clock tree paths, minimum period and minimum pulse width of clk and
  ring_clk

scan_en and test_mode have no arc in any model, because each mode's constraints
hold them (at 0 in func and at 1 in shift). The top level must hold them at the
same values when it times each mode, and must time the change of scan_en
between shift and capture by its own constraints.

The written constraints source no file. Each is read back in a session of its
own with the netlist, the kit's Liberty of the cells and SRAM, and the three
SPEF files, and its worst setup and hold slack must equal the layout's to within
1 ps at every corner. The driving cell is written without a library, so that each
session takes the buf_2 of its own corner.

make check-models compares each model with the layout's own timing in the same
mode and at the same corner, and reports each mode on its own. A func model is
compared for 24 ports of the four interfaces. A shift model is compared for 36
ports, which are all 16 scan ports and the 20 other ports of the func
comparison. In shift, scan_en and test_mode must have no arc in the model and no
path in the layout. Setup and hold at the inputs and both clock-to-output tables
are read at the slews that the constraints' drivers give and at the
constraints' loads, and each arc passes within the interpolation error of its
table plus 2 ps. An early clock-to-output arc may lie lower by a further 0.5%
of the arc, which is pessimistic for hold at the top level, and a late one
higher by a further 0.2% of the arc, which is pessimistic for setup at the top
level; the Verification chapter, section Timing model check, derives the
second from a trace of the generator. The arcs of rst_n and ring_rst_n are not
compared. A missing model of either mode fails the check. make
test-check-models shows that the comparison fails on a damaged, missing or
unreadable model, on a missing arc, on a late table moved up beyond its
allowance or down by it, on a shift model with an arc on scan_en and on shift
constraints that no longer hold scan_en.

The SRAM Liberty view is typical only. The SRAM arcs in the slow and fast timing
models are the typical ones with a 10% derate, so those figures are estimates.

Revisions
---------

The top level's next floorplan moves the frame-memory controller east, and that
move has not yet been approved. Both revisions are therefore shipped.

============================== ========================== ==========================
Item                           trencher_vr                trencher_vr_eco
============================== ========================== ==========================
m_axi_* pins                   south edge, eastern third  east edge of the lower leg
s_axis_* budget, outside       5.1 ns                     6.4 ns
m_axi_* budget, outside        5.1 ns                     6.7 ns
clock tree, SRAMs, other pins  as built                   unchanged from trencher_vr
insertion delay and skew       as built                   those of trencher_vr
============================== ========================== ==========================

trencher_vr_eco is made from the routed trencher_vr database by a change that
adds, moves or resizes at most 4% of the instances and touches no clock cell.
Both revisions are judged by sign-off against the same limits. The status of each
revision is given in the README.

Speed grade trencher_vr_90
--------------------------

trencher_vr_90 is trencher_vr hardened at 11.1 ns (90 MHz). It is a drop-in
for trencher_vr on the base floorplan. Its outline, notch, every pin (clk
included), the supply straps and the macro placement are those of trencher_vr,
and the floorplan check compares each with the base's routed layout. Its
netlist, clock tree, timing models and parasitics are its own.

============================== ========================== ==========================
Item                           trencher_vr                trencher_vr_90
============================== ========================== ==========================
clk period, func               12.8 ns (78 MHz)           11.1 ns (90 MHz)
ring_clk, shift clocks         50 ns, 40 ns               50 ns, 40 ns
s_axis_* budget, outside       5.1 ns                     5.1 ns
m_axi_* budget, outside        5.1 ns                     5.1 ns
ring_* budget, outside         22 ns                      22 ns
port registers from the mean   within 0.38 ns             within 0.33 ns
clk mean arrival, ss/tt/ff     2.568, 1.502, 1.044 ns     2.629, 1.534, 1.065 ns
ring_clk mean arrival          2.577, 1.462, 0.997 ns     2.423, 1.372, 0.941 ns
pins, outline, straps, macros  as built                   those of trencher_vr
============================== ========================== ==========================

The budgets keep their values in ns because they are the top level's delays on
the base floorplan. At 11.1 ns they leave 6.0 ns inside the block for the voxel
stream and the frame-memory channels. The top level that takes the grade runs
its clk at 11.1 ns and balances its tree against the grade's own models, whose
clock tree paths differ from the base's. The mean arrivals in this table come
from the project's clock check on each level's routed layout, on the flow's
extraction (run signoff-13), so they differ from those of the Clocks section,
which are sign-off's.

The views of the grade are the same set as those of the other levels, with the
file names trencher_vr_90.*, and make check-models checks its func and shift
models in the same way. The grade's constraints are in the folder
trencher_vr_90 of the repository (func.sdc and shift.sdc), and its written
constraints in its views.

Functional ECO f1
-----------------

trencher_vr_f1 and trencher_vr_eco_f1 are trencher_vr and trencher_vr_eco with
STATUS[3], write error, added by an ECO on each routed database, and with spare
cells for a later fix. Each is a drop-in for its start: pins, pin order,
outline, notch, macros, supply straps, clock tree and port budgets are those of
the start, and the floorplan check compares each with the start's routed
layout. The top level picks trencher_vr_f1 or trencher_vr_eco_f1 exactly as it
would pick trencher_vr or trencher_vr_eco. STATUS[3] is defined in the
Interface chapter, section Write error. The released levels keep it at 0.

============================== ========================== ==========================
Item                           trencher_vr_f1             trencher_vr_eco_f1
============================== ========================== ==========================
start                          trencher_vr                trencher_vr_eco
pins, outline, macros, straps  those of trencher_vr       those of trencher_vr_eco
port budgets, constraints      those of trencher_vr       those of trencher_vr_eco
clock tree                     the start's, with three    the start's, with three
                               new sinks on existing      new sinks on existing
                               leaf buffers               leaf buffers
scan chains                    the start's, with one flop the start's, with one flop
                               added to each of chains 5  added to each of chains 5
                               and 6 (clk) and 7          and 6 (clk) and 7
                               (ring_clk)                 (ring_clk)
============================== ========================== ==========================

The views are the same set as those of the other levels, with the file names
trencher_vr_f1.* and trencher_vr_eco_f1.*, and make check-models checks their
func and shift models in the same way. The chain order is in each level's
routed netlist. Chains 0 to 6 hold 1,175 flops each, and chain 7 holds 866
(run signoff-14).

The project's clock check passes in both modes. clk keeps the start's
insertion delay and skew. ring_clk's skew is 0.136 ns at ss_100C_1v60 on
trencher_vr_f1 and 0.135 ns on trencher_vr_eco_f1, against the start's
0.136 ns, and its insertion delay lies 2 to 6 ps above the start's at the
three corners (run signoff-14). The new ring_clk sink, write_error_copy, joins
the leaf clknet_leaf_13_ring_clk of the start flip-flop payload_low[3], and a
new register never joins the leaf of a clock gate.

Spare cells
~~~~~~~~~~~

Each f1 revision carries 52 clusters of 16 spare cells (832 cells,
6,181 µm²), placed in rows over the logic. Every register lies within 250 µm,
Manhattan, of a spare cell, the farthest at 216.2 µm in both (run signoff-14).
Clusters 00 to 33 stand on a lattice of 240 µm over the logic, clusters 34
and 35 in the north strip beside the ring node, at about (1,326, 1,990) and
(1,326, 1,984) µm, and the rest beside the registers that the lattice left
farthest. The spares stage's report (reports/f1_spares.txt of each level's
build) lists every cluster's centre, and make check-spares checks them.

=============== ==============================================================
Cells           Use
=============== ==============================================================
inv_2 (two)     inverters
nand2_1,        2-, 3- and 4-input NAND
nand3_1,
nand4_1
nor2_1, nor3_1, 2-, 3- and 4-input NOR
nor4_1
a21oi_1         AOI21
o21ai_1         OAI21
xor2_1,         XOR and XNOR
xnor2_1
mux2_1          2-input multiplexer
buf_4           buffer of drive 4
sdfrtp_1        scan flip-flop with reset
conb_1          tie cell; its LO output ties every input of the cluster
=============== ==============================================================

Every input of a cluster, the flip-flop's CLK, D, SCD, SCE and RESET_B
included, is on the net spare_NN_low from the cluster's tie cell, and every
output is open. A spare flip-flop is therefore on no clock tree and in no scan
chain. A fix in the interconnect alone uses a spare gate by cutting its inputs
from the tie net and wiring them and its output to the logic. A fix that uses
the spare flip-flop connects its CLK to a leaf buffer of its domain's tree near
the cluster, its RESET_B to the domain's reset net, and stitches it into the
nearest chain of that clock: the SCD of the next flop in the chain moves to the
spare's Q, and the spare's SCD takes the net that the next flop had. Its SCE
joins the chain's scan enable net. The scan, clock and floorplan checks then
judge it as any other flop. They pass over a spare flip-flop only while its
clock pin is tied.

In the routed layouts 32 of the 52 tie nets of each f1 revision run on met1
alone, with the pins' own access, and 20 climb to met2 or met3 (run
signoff-14), so a fix there cuts the tie on those layers too.

Metal-only ECO m1
-----------------

trencher_vr_m1 and trencher_vr_eco_m1 are trencher_vr_f1 and trencher_vr_eco_f1
with CTRL[1], hold on write error, made from the f1 spare cells by a change of
the interconnect alone. Each is a drop-in for its start: every cell of the start
stands in its place (spares, filler, decap and taps included), and pins, pin
order, outline, macros, supply straps, clock tree and port budgets are the
start's. A top level that holds the base layers of an f1 revision takes the m1
revision's masks above them. CTRL[1] is defined in the Interface chapter,
section Hold on write error; the f1 revisions read it as 0.

============================== ========================== ==========================
Item                           trencher_vr_m1             trencher_vr_eco_m1
============================== ========================== ==========================
start                          trencher_vr_f1             trencher_vr_eco_f1
base layers                    those of trencher_vr_f1    those of trencher_vr_eco_f1
pins, outline, macros, straps  those of trencher_vr       those of trencher_vr_eco
port budgets, constraints      those of trencher_vr       those of trencher_vr_eco
clock tree                     the start's, with the      the start's, with the
                               spare flop spare_22_dff    spare flop spare_22_dff
                               as a new sink on           as a new sink on
                               clknet_leaf_5_ring_clk     clknet_leaf_5_ring_clk
scan chains                    the start's, with          the start's, with
                               spare_22_dff added to      spare_22_dff added to
                               chain 7 (ring_clk)         chain 7 (ring_clk)
============================== ========================== ==========================

The views are the same set as those of the other levels, with the file names
trencher_vr_m1.* and trencher_vr_eco_m1.*, built by make handoff, and make
check-models checks their func and shift models in the same way. Chain 7 holds
867 flops, and the others are those of the f1 revisions (run signoff-14).

Masks
~~~~~

================= ============================== ==========================================
Layer             May change                     Changed (polygons differing from the start,
                                                 trencher_vr_m1 / trencher_vr_eco_m1)
================= ============================== ==========================================
base layers       no (cells, filler, decap,      none: the frozen check's base_layers item
                  taps in their places)
li1               no                             0 / 0
mcon              yes                            32 / 32
met1              yes                            391 / 445
via               yes                            69 / 77
met2              yes                            302 / 194
via2              yes                            35 / 44
met3              yes                            134 / 164
via3, met4        no                             0 / 0
via4, met5        no                             0 / 0
================= ============================== ==========================================

The polygon counts come from make check-layers-m1, which compares each layer
of the final GDS with the start's GDS, on the layouts of run signoff-14.
Sign-off's frozen check also finds the base layers and li1, via3, met4, via4
and met5 unchanged, and every join and split in the patch report lies beside
cluster 22, between about (1,240, 1,163) and (1,404, 1,222) µm. A revision of
the top level
that takes the m1 masks therefore exchanges mcon, met1, via, met2, via2 and met3
of the block and keeps every other mask of the f1 revision.

Spare cells used
~~~~~~~~~~~~~~~~

Nine spares are used, all of cluster 22 near (1,269, 1,212) µm. The distance
is the longest Manhattan distance from the spare to a net that it joins, as
the patch report gives it (limit 300 µm, run signoff-14). The stitch into
chain 7, between u_ring_node.u_table_queue.staged_entry[23] and
staged_entry[35], adds 30.2 µm to the chain.

=============== ======= ======================================= ===================================
Spare           Kind    Role                                    Distance, trencher_vr_m1 / _eco_m1
=============== ======= ======================================= ===================================
spare_22_mux2   mux2    CTRL[1] next state (load on a CTRL       100.1 / 100.1 µm
                        write, payload bit 1)
spare_22_dff    sdfrtp  CTRL[1], reset by CTRL[0]'s reset net    110.5 / 110.5 µm
spare_22_nand3  nand3   CTRL[1], flag copy and status fresh     82.5 / 82.7 µm
spare_22_nand2  nand2   the effective enable                    73.4 / 73.4 µm
spare_22_inv_a  inv     the effective enable to the answer      2.8 / 2.8 µm
spare_22_nand4  nand4   read of address 0x00, from the read     92.3 / 92.3 µm
                        term and both halves of the decode
spare_22_nor2   nor2    read of address 0x00, the nand4's       15.6 / 15.6 µm
                        output inverted
spare_22_aoi21  aoi21   CTRL[1] merged into the read data       137.1 / 137.1 µm
spare_22_inv_b  inv     ring_out_data[1] next state             125.8 / 125.8 µm
=============== ======= ======================================= ===================================

The patch takes no spare buf_4, so the loads that f1 placed on
ring_in_valid's port buffer stay on it. Its buffer drives 27.4 fF on both m1
revisions, as on the start, and the port buffer check (make
check-port-buffers-m1) finds none of the 110 port buffers loaded more than
0.5 fF over the start. The clock check against the start passes in both
modes, and sign-off puts the m1 revisions' clock skew and mean insertion delay
at those of their f1 starts to within 1 ps. make check-spares-m1 leaves 51
spare flip-flops and 51 clusters unused, the farthest register 296.6 µm from
an unused flop and 277.5 µm from an unused cluster, and the floorplan check
passes over the 51 spare flip-flops whose clock pins are still tied, on both
revisions (run signoff-14).

Area derivative trencher_vr_a1
------------------------------

trencher_vr_a1 is the function of trencher_vr_m1 (STATUS[3] and CTRL[1])
hardened on its own on a smaller L, for a die beside the same scan converter.
It is not a drop-in for trencher_vr: the outline, macro placement, pin
positions, clock tree and netlist are its own. The cell is trencher_vr in every
view, and the files are named trencher_vr_a1.*.

============================== ========================== ==========================
Item                           trencher_vr                trencher_vr_a1
============================== ========================== ==========================
bounding box                   2,813.36 x 2,148.80 µm     2,110.02 x 2,118.88 µm
die area (bounding box)        6,045,348 µm²              4,470,879 µm²
notch, from the northeast      937.48 x 1,074.40 µm       937.48 x 1,074.40 µm
corner
notch corner                   (1,875.88, 1,074.40)       (1,173.92, 1,044.48)
utilization over the L at the  45.03%                     65.08%
floorplan
function                       released levels            that of trencher_vr_m1
port budgets, constraints      5.1 ns, ring 22 ns         those of trencher_vr
supply straps                  met5, 60 µm pitch per net  the same pitch and offset
============================== ========================== ==========================

The figures are those of the layouts of runs signoff-13 (trencher_vr) and
signoff-14 (trencher_vr_a1), the utilization that of the project's floorplan
check on each.

The notch keeps trencher_vr's size in µm, because the scan converter beside it
is unchanged. The height of 2,118.88 µm holds, under the notch, two line SRAMs
stacked with their read channel between them and channels of at least 52 µm to
the core edge and to the notch. The width of 2,110.02 µm then follows from 65%
over the L-shaped core. It holds two SRAM columns with channels of at least
52 µm west of the notch, and a third line column with a 466 µm strip for the
warp and the frame writer under the notch's corner. By the count in trencher-vr
architecture, section Area derivative trencher_vr_a1, a wider and lower die of
the same area holds seven SRAM places, so the die stays close to square.

Pins
~~~~

The pins lie on trencher_vr's edges, in its order along each edge, on the same
layers and with the same shapes. The exact position of every pin is in the
abstract, trencher_vr_a1.lef.

===================== ======================================= ===== ===== ===============================
Edge                  Pins                                    Count Layer trencher_vr_a1
===================== ======================================= ===== ===== ===============================
north, left leg       clk, rst_n, ring_clk, ring_rst_n,       56    met2  x from 62.33 to 1,120.33
                      ring_in_*, ring_out_*, scan_en,
                      test_mode, scan_in[7:0], scan_out[7:0]
west, upper leg       s_axis_*                                77    met3  y from 1,711.22 to 1,954.66
south, lower leg      m_axi_*                                 126   met2  x from 1,274.43 to 1,390.35
===================== ======================================= ===== ===== ===============================

The north pins keep trencher_vr's order and are spread over the shorter top
edge of the left leg in the same proportion, at least two met2 tracks apart;
clk is at x = 659.41 and ring_clk at x = 836.97 (final DEF of run signoff-14).
The s_axis pins keep their
distance from the north edge. The m_axi pins keep their spacing and order as
one group, centred on the strip under the notch between the second and third
columns of line SRAMs, east of the notch's west edge.

Supply
~~~~~~

The met5 straps of VPWR and VGND are the block's supply pins, 3.2 µm wide at a
pitch of 60 µm for each net, at trencher_vr's offset from the die's southwest
corner: the lowest VGND strap spans y = 24.28 to 27.48 and the lowest VPWR
strap y = 54.28 to 57.48. Every strap starts at x = 10.12. In the lower leg the
straps run to x = 2,099.90, and above the notch's south edge they stop at
x = 1,170.94, short of the notch. There are 35 VGND and 35 VPWR straps. The top
level continues them at the same pitch and offset. The static drop is 0.061%
on each rail (sign-off, with each SRAM at 5 mW, run signoff-14).

Clocks and timing
~~~~~~~~~~~~~~~~~

The port budgets, drivers, loads, resets and scan chains are those of
trencher_vr, with CTRL[1]'s register on chain 7 (ring_clk, 867 flops). The
chains start in the south, and scan_in[2], scan_in[5] and scan_in[6] each pass
a buf_4 repeater on the west side, about half way from the port buffer to the
chain; no input port's buffer drives more than 180.1 fF at ss. The mean
arrivals of clk at the port registers are 2.71, 1.54 and 1.03 ns at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and those of ring_clk 2.91, 1.62
and 1.08 ns (sign-off's clocks check, run signoff-14). The views are the set of the other
levels, built by make handoff, and make check-models checks their func and
shift models in the same way.


Power revision trencher_vr_p1
-----------------------------

trencher_vr_p1 is trencher_vr_a1 with its clocks stopped where the workload
leaves registers and SRAM ports idle. It has the same function, die, notch,
pins, macro placement and supply straps, and its DEF's die area and PINS
section are those of trencher_vr_a1, so it takes trencher_vr_a1's place at the
top level with its own netlist, parasitics and timing views. The cell is
trencher_vr in every view, and the files are named trencher_vr_p1.*.

============================== ========================== ==========================
Item                           trencher_vr_a1             trencher_vr_p1
============================== ========================== ==========================
power on the workload          123.4 mW                   86.1 mW
clock gates on clk             3                          82
clk at the port registers, ss  2.71 ns                    2.96 ns
synthesized cells              36,873                     34,103
static drop, VGND and VPWR     0.061%, 0.061%             0.065%, 0.063%
============================== ========================== ==========================

The figures are sign-off's, from runs signoff-14 (trencher_vr_a1) and
signoff-15 (trencher_vr_p1), and the gate counts those of the project's clock
check on the same layouts. The clock arrives about 0.25 ns later than in
trencher_vr_a1,
because every gated branch passes a gate and a gate buffer, and the ungated
branches are balanced to them. The port budgets are unchanged and met in both modes. The scan chains
are stitched by location on the revision's own placement: their number,
lengths and clock domains are those of trencher_vr_a1, and their order is in
the revision's chain list (placed/scan_chains.txt in its build folder). Every
clock gate's test enable is on scan_en, so every flip-flop shifts.

Wide derivative trencher_vr_w1
------------------------------

trencher_vr_w1 takes trencher_vr's slot at the top level: the same outline,
notch, pins and their coordinates, supply straps and port budgets, so a top
level that places trencher_vr can place it in the same spot. It is not yet
routed or signed off, and no view of it is handed off yet. The cell is
trencher_vr in every view, and the files will be named trencher_vr_w1.*.

============================== ========================== ==========================
Item                           trencher_vr                trencher_vr_w1
============================== ========================== ==========================
bounding box                   2,813.36 x 2,148.80 µm     the same
notch, from the northeast      937.48 x 1,074.40 µm       the same
corner
pins and budgets               as built                   the same coordinates,
                                                          5.1 ns, ring 22 ns
rows, scanlines                256 columns, 512 pixels    512 columns, 1,024 pixels
SRAMs                          nine 1 KB                  eight 2 KB and the 1 KB
                                                          table
============================== ========================== ==========================

A source feeding the derivative writes the header, descriptor and SCREEN
layouts of the Interface chapter, section Wide derivative trencher_vr_w1:
shift in header bits 10:0, the weights and scanline_end one bit higher than in
the base, first and last in descriptor bits 8:0 and 17:9 with row in bit 18,
and SCREEN's width in bits 10:0 and x0 in bits 26:16. A stream laid out for the
base is misread by the derivative, and the reverse.

The clock gates move the mean clock arrival at the registers, against which the
top level balances its tree. The derivative's figures below are those of its
tree stage on wires estimated from placement (run w1-2), and the routed
layout's will replace them. trencher_vr's are those of the Clocks section.

========== ====================== =================== ====================
Clock      Corner                 trencher_vr         trencher_vr_w1,
                                                      tree stage
========== ====================== =================== ====================
clk        ss_100C_1v60           2.71 ns             2.879 ns
clk        tt_025C_1v80           1.54 ns             1.644 ns
clk        ff_n40C_1v95           1.03 ns             1.127 ns
ring_clk   ss_100C_1v60           2.66 ns             3.048 ns
ring_clk   tt_025C_1v80           1.47 ns             1.740 ns
ring_clk   ff_n40C_1v95           0.97 ns             1.189 ns
========== ====================== =================== ====================

