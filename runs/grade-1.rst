grade-1: synthesis at 11.1 ns
=============================

The first reading of trencher_vr_90, at placement, with the flow's own timing
stage (``place_timing_func.rpt``, ss_100C_1v60, ideal clocks, placement
parasitics). Two netlists were read against the grade's func constraints:
the base netlist as released, synthesized against 12.8 ns, and a netlist
synthesized against 11.1 ns with the same script and settings. Both were run
by make with the grade's constraints in scratch build folders, on commit
79b4363 with the timing stage changed to read the grade's constraints.

The flow has no timing stage at the floorplan. Synthesis's own estimate, with
ideal clocks and wire loads by fan-out before any repair, reads -2.33 ns for
the netlist built against 11.1 ns and -2.08 ns for the base's netlist against
12.8 ns, which met after layout, so placement gave the first reading that
ranks the paths.

Cause
-----

The base netlist misses 11.1 ns by 1.6 ns at placement. Its worst endpoints are
the data flops of the line SRAMs, at the end of the blend loop::

  wns_ns -1.620
  tns_ns -232.083
  u_line_buffer.line_din0[11]$_DFF_P_/D   10.229   11.849   -1.620 (VIOLATED)
  u_line_buffer.line_din0[75]$_DFF_P_/D   10.229   11.817   -1.589 (VIOLATED)

Synthesis builds each sum and product by the time that the clock leaves it.
Against 12.8 ns it left ripple chains of full-adder cells in the blend, the
warp's weight products and the classifier's premultiply, which a 11.1 ns clock
does not hold.

Fix
---

The grade is synthesized against its own 11.1 ns constraints. No synthesis
setting changes, since the form of the adders follows the clock. The blend
loop stays one cycle, and no register stage was added.

========================================= ================= =================
Figure                                    base netlist      synthesized at
                                          at 11.1 ns        11.1 ns
========================================= ================= =================
cells after synthesis                     36,242            37,164
cell area after synthesis                 2,112,299 µm²     2,115,776 µm²
full-adder cells (fa), whole block        957               776
full-adder cells in the compositor        225               96
cells in the compositor                   2,453             2,905
WNS at placement                          -1.620 ns         -0.736 ns
TNS at placement                          -232.083 ns       -13.491 ns
========================================= ================= =================

The worst path of the new netlist at placement is still the blend loop, from
the slot select to the same data flop::

  Startpoint: u_line_buffer.read_slot_stage[4]$_DFF_PN0_
  Endpoint: u_line_buffer.line_din0[11]$_DFF_P_
      10.889   data arrival time
      -0.736   slack (VIOLATED)

The same netlist was taken through the whole flow with the floorplan that the
flow sizes from the cell area. Repair after the tree met 11.1 ns (+0.317 ns at
ss_100C_1v60 in the flow's final timing), but the outline grew to
2,815.66 µm x 2,151.52 µm (6,057,938 µm², over the goal of 6,050,000 µm²) and
moved every pin. The grade therefore takes the base's outline and pins
(grade-2).
