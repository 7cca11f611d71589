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

Functional ECO f1
=================

trencher_vr_f1 and trencher_vr_eco_f1 add STATUS[3] (write error) to the routed
databases of trencher_vr and trencher_vr_eco, and place spare cells on both.
One set of scripts serves both levels, chosen by ``F1_LEVEL``, and each writes
into ``build/F1_LEVEL``. The change itself is a patch of rtl/ring_node.sv and
one of the testbench, in eco/f1, which make applies to copies in
``build/f1/source``. rtl/ and tb/ stay as they are, so the released levels
rebuild byte for byte (``make check-released``).

================ ================= ===============================================================
Stage            Writes            Work
================ ================= ===============================================================
f1-source        build/f1/source   copies of the RTL and the testbench, with the patches applied
f1-synth         build/f1/synth.v  synthesis of the patched RTL with the base's script, settings
                                   and constraints
cones.py         build/f1/         the changed registers and the logic in front of them, as data
                 patch_data.tcl    for the patch stage
spares.tcl       spares.odb        spare clusters in free rows over the logic of the start
patch.tcl        repair.odb        new registers, copied logic, clock, reset and scan joins, the
                                   sweep of dead gates and the repair of the new logic alone
eco/route.tcl    route.odb         routes of the new and changed nets, antenna repair
eco/finish.tcl   final/            filler and decap, final database, DEF, netlist, parasitics
================ ================= ===============================================================

Changed registers
-----------------

No tool computes a functional patch, so cones.py compares the synthesized
netlist of the patched RTL with the start's, register by register, with names
taken without the suffix that synthesis adds. Synthesis restructures logic all
over the block after any change, so the comparison is by function: each
register's inputs are simulated on 1,024 random values of the registers, ports
and macro outputs in front of them, drawn alike in both netlists. A register
that a new register reaches through logic counts as changed as well, since a
decoded read (one address of 256) is rarely hit by random values. For the f1
patch this gives four registers:

================================================ ========= =====================
Register                                         State     Master (synthesis)
================================================ ========= =====================
u_ring_node.status_hold[40]$_DFF_P_              new       dfxtp_1
u_ring_node.write_error$_DFF_PN0_                new       dfrtp_1
u_ring_node.write_error_copy$_DFFE_PN0P_         new       dfrtp_1
u_ring_node.ring_out_data[3]$_DFF_PN0_           changed   dfrtp_1
================================================ ========= =====================

The logic in front of them, 73 gates, is copied from the new netlist into the
database as cells named ``f1_*``. Its leaves join the nets of the start's
registers of the same name, and an input port is joined behind its port
buffer. A new register takes the scan twin of its master. The old data net of
ring_out_data[3] then feeds nothing, and the gates that only it used (10) are
removed. Sign-off's equiv check proves the final netlist against the synthesis
of the patched RTL, so a register missed by the comparison fails there.

Placement, clocks and chains
----------------------------

Each new cell starts at the mean place of the placed cells on its nets. A new
register then moves beside the nearest start register that shares its clock
net in the synthesized netlist, takes that register's clock leaf net and reset
net, and the copied logic settles around it again. Every cell goes to the
nearest row place that holds only filler or decap, which is removed. Each new
register goes into the shortest chain of its clock, between the two members
where it adds the least wire, never at either end. The chain list of the level
is ``build/F1_LEVEL/scan_chains.txt``.

Repair may buffer and size the copied logic and buffer the nets that it loads,
so that a start cell that now drives more keeps its slew and load. Every start
cell is dont_touch and locked during repair and legalization. Clock, reset and
scan nets that new registers join are not repaired.

Spare cells
-----------

A cluster has 16 cells: two inverters (inv_2), nand2, nand3, nand4, nor2, nor3,
nor4, a21oi, o21ai, xor2, xnor2, mux2, buf_4, one scan flip-flop with reset
(sdfrtp_1) and a tie cell (conb_1). They stand in one row, in that order, with
the tie cell in the middle and a free site on each side of it. Every input,
the flip-flop's CLK, D, SCD, SCE and RESET_B included, is on the net
``spare_NN_low`` from the tie cell's LO pin. Outputs are open. The gates and the
tie cell are dont_touch. The flip-flop is not, since a dont_touch flip-flop
stops the tree builder.

Clusters start on a lattice of 240 µm whose points have a register within
150 µm, with two more in the north strip beside the ring node, and further
clusters are added at the farthest register until every register lies within
240 µm of a cluster's centre. A cluster takes the row stretch nearest to its
point, within 100 µm up or down (three times that where macros leave no room),
whose cells span at most 80 µm.

Checks of the f1 levels
-----------------------

============================ =================================================================
Target                       Work
============================ =================================================================
f1-trencher_vr_f1, ...       one level to GDS and its picture (f1 makes both)
f1-own-checks                floorplan, pins, outline and macros against the start, placed and
                             routed, clocks in both modes against the start with the new sinks
                             listed, the scan shift through every chain, four-state simulation
                             of the patched RTL and the final netlist, and check-spares
check-spares                 clusters, ties, dont_touch, share and the farthest register
test-check-spares            check-spares on a copy without one cluster, which must fail
test-spare-clocked           the scan shift, the floorplan check's chains and the clock check
                             on a copy with one spare flip-flop clocked and unchained, which
                             must each fail
test-check-floorplan-f1      the floorplan check against the start on copies with two m_axi pins
                             swapped and with one SRAM turned, which must each fail
test-write-error             the patched testbench on a copy whose STATUS[3] comes from the
                             ring domain's copy of B_ERRORS, and on one whose flag is set two
                             cycles late, which must each fail
f1-function                  sign-off's function checks on the patched copies
f1-early                     sign-off's early checks on the patched placement (repair.def)
f1-equivalence               the final netlist against the patched RTL
warp-rate-f1                 the warp's pixel rate on the patched testbench
============================ =================================================================

Sign-off's frozen check compares each f1 layout with its start's final DEF for
ports, pins, pin order, outline, placement and clock tree. It excepts the three
new registers and the spare flip-flops (clock sinks) and the 10 swept gates
(placement) by name, and a goal holds the cells that the ECO adds, moves or
resizes to 4% of the start's placed cells.

The except lists of the f1 and m1 configurations are compared with their patch
stage's report by ``make check-except``: every register that the report adds
and every swept gate for f1, and every new clock sink for m1.
``make test-check-except`` shows the comparison failing on a list with one name
dropped and one added.

Metal-only ECO m1
=================

trencher_vr_m1 and trencher_vr_eco_m1 add CTRL[1], hold on write error, to the
routed databases of trencher_vr_f1 and trencher_vr_eco_f1 in the interconnect
alone, from the spares that f1 placed. One set of scripts in eco/m1 serves
both, chosen by ``M1_LEVEL``, and writes into ``build/M1_LEVEL``. The RTL and
testbench changes are patches in eco/m1 applied after f1's to copies in
``build/m1/source``; the f1 levels and every released level keep their files.
The ECO scripts that eco/ shares with trencher_vr_eco and the f1 levels are
not used: they destroy and reroute every touched net on met1 to met4 and add
diodes, which a metal-only change over the f1 base layers can't take.

================ ====================== =========================================================
Stage            Writes                 Work
================ ====================== =========================================================
m1-source        build/m1/source        copies of the RTL and testbench with f1's and m1's patches
m1-synth         build/m1/synth.v       synthesis of the m1-patched RTL with the base's script,
                                        settings and constraints, for equiv and make
                                        m1-equivalence
patch.py         patch.def, scratch.def the connection edits of patch.txt on the start DEF, the
                 scan_chains.txt        cuts of the start wiring, the stitch of the spare flop,
                 reports/m1_patch.txt   and a scratch layout for the router
route.tcl        scratch_routed.def     the new branches alone, on met1 to met3, with every start
                                        wire as a blockage and each join point as a pin
splice.py        route.def              the branches added to the start wiring of their nets, and
                                        every net that the patch report names checked to join all
                                        its pins in one piece
finish.tcl       final/                 supply check, the router's DRC and antenna checks on the
                                        whole layout, database, DEF, netlist, parasitics, timing
                                        at ss, tt and ff; no filler, decap or diode step
gds, png         final/                 GDS merge and picture
================ ====================== =========================================================

The patch
---------

patch.txt is the gate-level difference of the m1 RTL patch at its three points,
mapped by hand onto spare kinds and onto the gates of the f1 netlist: the next
state of CTRL[1] (mux2 into the spare flip-flop), the effective enable on
frame_enable's load in the snapshot answer (nand3, nand2, inv), and the
read-back into ring_out_data[1]'s next state for a read of address 0x00 (nand4,
nor2, aoi21, inv). The f1 netlist decodes address 0x00 only in two halves,
address[7:2] and address[1:0], so a spare nand4 joins them with the read flit's
term, one half on two inputs, and the nor2 inverts it. f1's repair already put
its loads on ring_in_valid's port buffer behind a buffer of its own, so no spare
takes them. Each ``spare`` line is
filled by the free spare of that kind nearest to the nets it joins, within
``M1_SPARE_LIMIT`` (300 µm), and patch.py stops if none is that near. The report
gives each spare's kind, role and distance, the new clock sink, the chain
stitch, each cut of the start wiring, each split of a net and each join point
with its layer and the new wire's length.

patch_1.3.txt holds the connection edits of releases 1.3 to 1.5.1, mapped onto
the f1 netlist from before the mend (cluster 23 and a buf_4 of cluster 36). No
build reads it. It runs as eco/m1/patch.txt at commit c7890df, where the f1
levels are those releases' layouts.

Join points lie on the touched net's start wiring on met1 to met3, the nearest
to the new pin. A cut (the old load of a moved pin, a tie net over a used spare
pin) removes only the start wiring that served the pin alone; where a cut
leaves part of a tie net apart, a new branch joins it again. Every other start
wire stays.

The spare flip-flop's CLK joins the nearest ungated ring_clk leaf net that
clocks registers, its RESET_B the net that resets CTRL[0], its SCE the scan
enable net of chain 7, and it goes into chain 7 where the chain passes nearest.
The flow routes clocks on met3 and met4; this branch runs on met1 to met3,
because met4 is held.

Checks of the m1 levels
-----------------------

============================ =================================================================
Target                       Work
============================ =================================================================
m1-trencher_vr_m1, ...       one level to GDS and its picture, after its start (m1 makes both)
m1-own-checks                floorplan, pins, outline and macros against the start, clocks in
                             both modes against the start with the new sink, the scan shift
                             through every chain, four-state simulation of the m1-patched RTL
                             and the final netlist, check-spares-m1, check-layers-m1 and
                             check-port-buffers-m1
check-spares-m1              the spares used (pins off their tie nets, each as its role) and
                             left per cluster, dont_touch, the farthest register from an unused
                             flip-flop and from an unused cluster
check-layers-m1              each layer of the final GDS against the start's: li1, via3, met4,
                             via4 and met5 must be unchanged; the others are counted
check-port-buffers-m1        the load and slew at ss of each net that an input port's first
                             cells drive, against the start's; none may take more load
test-m1-checks               the splice on a routed scratch layout without one branch, the
                             patch with a reach of 100 µm, and the layer check with met3 held,
                             which must each fail
test-check-spares-m1         check-spares-m1 with a gate and a flop named as used that are
                             still tied, which must fail
test-check-port-buffers-m1   check-port-buffers-m1 against a start whose ring_in_valid buffer
                             drove 20 fF, which must fail
m1-function                  sign-off's function checks on the m1 copies
test-hold-faults             the m1 testbench on copies with a fault of the new lines, which
                             must each fail with the line given for it
m1-equivalence               the final netlist against the m1-patched RTL
warp-rate-m1                 the warp's pixel rate on the m1 testbench
============================ =================================================================

Sign-off's frozen check compares each m1 layout with its start's final DEF for
ports, pins, pin order, outline, clock tree and base layers, and li1, via3,
met4, via4 and met5. It excepts the spare flip-flop as a new clock sink.

