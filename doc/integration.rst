Integration
===========

trencher-vr is delivered as one hard macro with the cell name trencher_vr, in
two revisions that differ only in the edge of the frame-memory pins and in the
port budgets that follow from it. The outline is an L inside a bounding box of
about 2,806 µm x 2,143 µm. The northeast notch, one third of the width by one
half of the height, holds nothing of the block on any layer and is left for the
scan converter. The exact die size and all pin positions are in the LEF
abstract of each revision.

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the west
and east edges. Coordinates are in µm from the die's southwest corner.

==================== ========================================== ===== ====== ======================================
Edge                 Pins                                       Count Layer  Span
==================== ========================================== ===== ====== ======================================
north, left leg      clk, rst_n, ring_clk, ring_rst_n,          56    met2   x from 70 to 60 µm short of the notch
                     ring_in_valid, ring_in_data[15:0],
                     ring_out_valid, ring_out_data[15:0],
                     scan_en, test_mode, scan_in[7:0],
                     scan_out[7:0]
west, upper half     s_axis_tvalid, s_axis_tready,              77    met3   y from 60 µm above half the height
                     s_axis_tdata[63:0], s_axis_tkeep[7:0],                  to 60 µm below the top
                     s_axis_tlast, s_axis_tuser[1:0]
south, eastern third m_axi_* (trencher_vr)                      126   met2   x from two thirds of the width to
                                                                             60 µm short of the east edge
east, lower leg      m_axi_* (trencher_vr_eco)                  126   met3   y from 60 µm to 60 µm short of the
                                                                             notch
==================== ========================================== ===== ====== ======================================

No pin lies on the edges of the notch, on the east edge of the left leg or
anywhere else. Every pin other than m_axi_* is in the same place in both
revisions.

Supply
------

The supply pins are the met5 straps of VPWR and VGND. They run east and west,
3.2 µm wide, at a pitch of 60 µm for each net, with VPWR and VGND alternating
30 µm apart. The first VGND strap is a quarter pitch (15 µm) above the core's
south edge, which is 10 µm above the die's. In the lower half the straps cross
the whole width, and in the upper half they stop at the notch. The straps are
the top level's grid over the block. The top level continues them at the same
pitch and offset and can connect to them anywhere along their length.

The block uses no met5 for signals. Its own signals and clocks stay on met1 to
met4, and the abstract obstructs met1 to met4 over the whole L.

The block holds its static drop to 3% of the supply on each rail, measured from
the met5 straps, with each SRAM counted as 5 mW. The drop of the top level's
grid down to the straps adds to it, so the top level's share of the chip's
drop budget must allow for the block's.

Clocks
------

========== =================== ================ ======================================
Clock      Function            Shift            Insertion delay
========== =================== ================ ======================================
clk        12.8 ns (78 MHz)    40 ns (25 MHz)   at most 3.5 ns at every corner, with
                                                skew of at most 0.6 ns
ring_clk   50 ns (20 MHz)      40 ns (25 MHz)   small tree, given by the timing model
========== =================== ================ ======================================

clk and ring_clk are asynchronous to each other in both modes. The timing model
of each corner carries the insertion delay of each clock, and the top level
balances its own clock tree against it.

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

================================ ============ ================ ====================
Ports                            Clock        trencher_vr      trencher_vr_eco
================================ ============ ================ ====================
s_axis_* inputs and output       clk          5.1 ns outside   6.4 ns outside
m_axi_* inputs and outputs       clk          5.1 ns outside   6.7 ns outside
ring_in_*, ring_out_*            ring_clk     22 ns outside    22 ns outside
================================ ============ ================ ====================

The registers on port paths are within 0.38 ns of the mean arrival of clk, and
within 0.5 ns of the mean arrival of ring_clk, at every corner. m_axi_awready
and m_axi_wready are not registered inside the block and drive the load enables
of their channel's output registers directly, within the same budget.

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

make handoff writes the views of the base revision into
build/trencher_vr/handoff/. The ECO revision will write the same file names into
build/trencher_vr_eco/handoff/, so that the top level changes revision by
changing the folder; that revision has not been built yet.

================================== ==============================================================
File                               Contents
================================== ==============================================================
trencher_vr.gds                    full layout, with the cells and SRAMs merged
trencher_vr.lef                    abstract: the bounding box as SIZE, signal pins, met5 supply
                                   pins and obstructions of the block's own shapes; the notch
                                   holds no pin and no obstruction on any layer
trencher_vr_ss_100C_1v60.lib       timing model at the slow corner
trencher_vr_tt_025C_1v80.lib       timing model at the typical corner
trencher_vr_ff_n40C_1v95.lib       timing model at the fast corner
trencher_vr_<corner>.spef          parasitics of the routed layout, one file for each corner
                                   above, extracted with the flow platform's rules
trencher_vr.v                      routed netlist with the scan chains stitched
trencher_vr_func.sdc,              constraints of the func and shift modes
trencher_vr_shift.sdc
================================== ==============================================================

The routed database and DEF stay in build/trencher_vr/final/. Each timing model
is written in a session with only its corner loaded, from the func constraints
without the driving cell. The technology has no overlap layer, so the abstract
declares the L by leaving the notch free rather than by a polygon. The
parasitics use the platform's one set of extraction rules for every corner,
while sign-off extracts each corner with the kit's maximum or minimum rules.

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
Both revisions are signed off against the same limits.
