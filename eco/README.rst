ECO revision
============

trencher_vr_eco is made from the routed database of trencher_vr
(``build/trencher_vr/final/trencher_vr.odb``) by the layout scripts in this
folder. It has the logic, clock tree, SRAMs, outline and every pin but
m_axi_* of trencher_vr. The frame-memory pins move to the east edge of the
lower leg, and the port budgets of the voxel stream and the frame-memory
interface change. No RTL or test changes, so the ECO applies no patch.

Pins
----

The 126 m_axi_* pins are on met3 at the die's east edge (x = 2,813.36 µm),
with the 0.8 µm x 0.3 µm shape of the met3 pins on the west edge. They take
every second met3 track (1.36 µm apart) from the first track at least a macro
channel (60 µm) above the die's southeast corner, so their centres lie from
y = 60.18 µm to y = 230.18 µm, well short of the notch at y = 1,074.40 µm.

Going round the outline counter-clockwise, the pins keep the order that they
have on the south edge of trencher_vr. The westernmost pin of the base
revision (m_axi_awaddr[20]) is therefore the southernmost here, and the base
revision's west-to-east order is the south-to-north order of this one. Each
m_axi port buffer is placed at the core's east edge beside its pin.

Budgets
-------

=============== ===================== ================ =================
Ports           Constraints           Outside, func    Outside, shift
=============== ===================== ================ =================
s_axis_*        constraints/eco_*.sdc 6.4 ns           5.1 ns
m_axi_*         constraints/eco_*.sdc 6.7 ns           5.1 ns
=============== ===================== ================ =================

Both budgets count from the mean clock arrival, with a minimum delay of 0 ns.
The shift constraints equal those of trencher_vr. Every other constraint is as
in the base revision.

Stages
------

Each stage reads the database of the one before and writes its own into
``build/trencher_vr_eco``.

============== ================= ==================================================================
Script         Writes            Work
============== ================= ==================================================================
pins.tcl       pins.odb          m_axi pins to the east edge, port buffers beside them
repair.tcl     repair.odb        repair of slew, load and timing on the port paths only
route.tcl      route.odb         routes of the nets whose wires were taken off, antenna repair
                                 at the flow's margin and a second route
finish.tcl     final/            filler and decap in the gaps, final database, DEF, netlist,
                                 parasitics, timing and the slack of each port group
============== ================= ==================================================================

The port buffers are found by tracing from each m_axi port. A cell that the
ECO places (a moved port buffer or a new repeater) takes the nearest row
place that holds only filler and decap, and those cells go. Filler and decap
named eco_fill_* then close the gaps in finish.tcl. Cells and nets that the
ECO adds are named eco_*.

Repair may size and buffer the port buffers and their nets only. Every other
cell and net is dont_touch during repair, and every other cell is locked while
repair and legalization run, so that no step moves it. Without the lock,
repair moved five frozen cells beside the old m_axi pins, two scan flops among
them (run eco-1). The thread count is that of the flow (``THREADS``), so that
a rerun gives the same database.

Checks
------

============================ =================================================================
Target                       Work
============================ =================================================================
eco                          the ECO layout to GDS and its picture
check-clocks-eco             clock figures in both modes beside those of the base layout, which
                             must agree within 10 ps
test-check-clocks-eco        the clock check against the base tree as placed, which must fail
check-floorplan-eco          the floorplan check with the ECO's pin sides, pin order and
                             unchanged pins
test-check-floorplan-eco     the same check on three bad layouts, each of which must fail
early-eco                    sign-off's early checks of the ECO constraints on the base's placed
                             DEF, whose netlist the ECO keeps
signoff-eco                  sign-off of the ECO layout, then the clock and floorplan checks
============================ =================================================================

Sign-off's frozen check compares the ECO layout with the base revision's final
DEF. It excepts the m_axi pins and the 126 port buffers by name, and a goal
holds the cells that the ECO adds, moves or resizes to 4% of the base
revision's 41,809 placed cells. Filler and decap are not counted by that
check.
