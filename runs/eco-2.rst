eco-2: the ECO revision as built
================================

The ECO revision trencher_vr_eco, made by ``make eco`` from the routed
trencher_vr database, the layout of runs signoff-3 and signoff-4, with every cell but the
port buffers locked through repair (see eco-1). The four layout stages took
23 s at 4 threads, and the GDS and picture 10 s more. A second run of the
stages into another folder gave a DEF and netlist equal byte for byte.
Sign-off was run group by group with ``--only``, each into its own folder,
and the project's clock and floorplan checks were run on the final DEF.

Change
------

The 126 m_axi pins are on met3 at the east edge of the lower leg, on every
second track from y = 60.18 µm to y = 230.18 µm, in their south-edge order
taken counter-clockwise (m_axi_awaddr[20], the westernmost in the base
revision, is the southernmost here). Each port buffer stands beside its pin at
the core's east edge, about 800 µm east of the frame writer's registers
(x = 1,860 µm to 2,025 µm), so every m_axi path gained a long wire. The
stages' own reports::

  eco_pins.txt     pins_moved 126, pin_span_um 60.18 230.18, buffers_moved 126, spares_removed 127
  eco_repair.txt   cells_added 148, buffers_resized 4, spares_removed 139
  eco_route.log    390 nets to route; 0 antenna cells, 0 filler and decap cells removed

The field spares_removed counts filler and decap cells. From release 1.1 on, the
stages name it fill_removed.

On the global routes, 99 nets broke the slew and load limits, and the repair
buffered 141 nets with 145 buffers. The one setup miss left, m_axi_awready
into the AW skid buffer (-0.053 ns), took its port buffer from clkbuf_1 to
buf_6 and three more buffers. The B-channel input buffers (input5051 to
input5053) went from buf_2 to clkbuf_1. The 148 added cells are buffers from
buf_1 to buf_16, 100 of them buf_4. The router cured the antenna faults of the
new wires with metal bridges, and the antenna repair at the flow's 30% margin
added bridges on 22 more nets and no cell. The router and its check left no
violation.

============================================== ============ ===============
Figure                                         Cells        Share of 41,809
============================================== ============ ===============
moved (the port buffers)                       126          0.30%
added (repeaters, eco_load_slew*)              148          0.35%
resized (port buffers, also among the moved)   4            0.01%
sum held by the goal                           278          0.66%
filler and decap removed (FILLER_*)            266          0.64%
filler and decap added (eco_fill_*)            151          0.36%
all of the above                               695          1.66%
============================================== ============ ===============

Sign-off's frozen figures leave filler and decap out (cells_removed 0), so the
last three rows come from the ECO's own reports. Nets rerouted: 393, of which
390 had their wires taken off by the ECO and three were moved by the router.

Slack
-----

Slack of the worst path through each group of ports, from the flow's own
extraction with the platform's rules (``reports/eco_channels.txt``). "Before"
is the base layout timed with the ECO constraints, and the base layout under
its own constraints is given for setup at ss. The constant m_axi outputs have
no path.

========= ========= ===== ============== ============ =========== =========== ===========
Channel   Direction Ports Setup ss, base Setup ss     Setup ss    Setup ff    Setup ff
                          budgets        before       after       before      after
========= ========= ===== ============== ============ =========== =========== ===========
AW        input     1     +2.513         +0.913       +0.497      +4.021      +3.845
AW        output    46    +4.908         +3.308       +2.020      +4.860      +4.411
W         input     1     +4.094         +2.494       +1.866      +4.611      +4.365
W         output    74    +5.540         +3.940       +1.851      +5.077      +4.327
B         input     3     +5.165         +3.565       +2.780      +5.030      +4.703
B         output    1     +5.824         +4.224       +3.256      +5.171      +4.833
voxel     input     76    +4.722         +3.422       +3.422      +5.204      +5.204
voxel     output    1     +5.628         +4.328       +4.328      +5.395      +5.395
========= ========= ===== ============== ============ =========== =========== ===========

========= ========= =========== =========== =========== ===========
Channel   Direction Hold ss     Hold ss     Hold ff     Hold ff
                    before      after       before      after
========= ========= =========== =========== =========== ===========
AW        input     +1.162      +1.539      +0.353      +0.511
AW        output    +0.893      +1.411      +0.249      +0.496
W         input     +1.215      +1.881      +0.373      +0.585
W         output    +0.606      +1.142      +0.169      +0.372
B         input     +0.691      +1.463      +0.175      +0.463
B         output    +0.875      +1.497      +0.242      +0.480
voxel     input     +0.688      +0.688      +0.201      +0.200
voxel     output    +1.116      +1.116      +0.341      +0.341
========= ========= =========== =========== =========== ===========

All slacks are in ns. The voxel stream keeps its layout, so only its budget
moves its slack. Sign-off's own timing agrees on the worst path, at 32 ps less::

  Startpoint: m_axi_awready (input port clocked by clk)
  Endpoint: u_frame_writer.aw_skid_length[2]$_DFFE_PP_
                                          0.4646   slack (MET)

Sign-off
--------

=================================== ================================================
Checks (``--only``)                 Result
=================================== ================================================
frozen                              pass, 8 of 8 items (126 changes allowed on
                                    placement, pins and pin_order each)
slack, clocks, electrical, sdc,     pass; setup +0.465 ns at ss, hold +0.106 ns
constrained, exceptions, corners,   at ff; clock latency 2.794 ns (2.793 in
parasitics                          signoff-3), skew 0.518 ns (0.518), port skew
                                    0.172 ns (0.171), clock-pin slew 115.6 ps
                                    (115.6)
placement, macros, grid, routing    pass
antenna                             pass, 1 of 1
drc                                 pass, 3 of 3 (density not checked)
lvs                                 pass, 10 of 10 (SRAMs as black boxes)
goals                               eco_changed_cells_share 0.0066 against 0.04,
                                    die area within its bound; the throughput goal
                                    needs the bench and erred as not measured
structure, crossings, equiv, rtl    pass (rtl: 664 of 27,769 points rest on
                                    random cycles)
early, on the base's place.def      pass: lock, sdc, constrained, exceptions, taps
=================================== ================================================

``frozen.except`` first named ``eco_*`` too, for the added cells. The check
rejects a name that matches no change, and an added cell is none::

  fail listed: 1 frozen.except names that match no change: eco_*

It now names the m_axi pins and the 126 port buffers alone, and the added
cells are held by the goal.

``make check-clocks-eco`` times the base DEF and the ECO DEF with the ECO
constraints and compares them. Insertion delay and skew are equal in both
modes at every corner, and the port-register window differs by 2 ps at most::

  clock     corner        latency_ns    base_ns    skew_ns    base_ns  window_ns    base_ns
  clk       ss_100C_1v60       2.888      2.888      0.455      0.455     -0.131     -0.129
  clk       ff_n40C_1v95       1.188      1.188      0.237      0.237     -0.073     -0.072
  ring_clk  ss_100C_1v60       2.256      2.256      0.162      0.162     -0.094     -0.094

``make check-floorplan-eco`` passes with every item, among them
``pins/east_lower_leg`` (126 ports), ``pins/unchanged`` (133 pins) and
``pins/m_axi_order``. ``make test-check-floorplan-eco`` and
``make test-check-clocks-eco`` fail their bad inputs as they must.

The floorplan check had never been run on a routed DEF, and on the base's
final DEF it stopped on the antenna repair's load gates, whose outputs are
open, and read sky130_fd_sc_hd__bufinv (an inverter) as a buffer. Both are
mended, and its report on the base's placed DEF is unchanged.

Unchecked
---------

The rtl check ran on the layout before the last antenna bridges, whose netlist
is the same byte for byte. Only the sign-off groups above were run. The bench,
gate-level simulation, power and IR drop of the ECO netlist are left to a
whole run, and the scan shift and X checks were not run on the ECO netlist.
No hand-off views were written for the ECO revision.
