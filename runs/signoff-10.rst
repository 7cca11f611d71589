signoff-10: eight levels from a clean checkout, with the derivative's repeaters
===============================================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` (SIGNOFF_CORES 5) on a clean
clone of commit a339934 beside the lock, with build/ linked to an empty cache
folder. The run rebuilt all eight levels to GDS, ran sign-off on each with
``--record``, three at a time, then the project's own checks on each layout,
check-except, check-released, the warp rate of each RTL, the hand-off views of
all eight levels and make check-models. It took 107 minutes and ended with
exit 2, on check-released alone (below).

::

  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_a1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rows of the seven levels of release 1.3.1 came out as committed; those of
trencher_vr_a1 changed (setup, hold, power, cell area, wire length).

check-released passed 19 of 21 checksums: every file of the seven levels of
release 1.3.1 and the derivative's synthesized netlist, and failed on its final
netlist and final DEF, which the repeaters of a339934 change::

  build/trencher_vr_a1/final/trencher_vr_a1.v: FAILED
  build/trencher_vr_a1/final/trencher_vr_a1.def: FAILED

runs/release-1.4.1.sha256 holds the derivative's three checksums from this
build, and check-released reads it in place of runs/release-1.4.sha256. The
working build of run a1-3 (four threads) gave the same three checksums.

Own checks
----------

Every own check of every layout passed: floorplan and pins, clocks in both
modes, scan shift, four-state, spares, the m1 layers and port buffers,
check-except (four levels), the hand-off views of all eight levels and make
check-models (both modes of each, 0 faults). On trencher_vr_a1::

  PASS utilization/placed 66.56% in trencher_vr_a1.def, filler and decap left out
  check_clocks: every clock within the limits
  scan shift passed
  xcheck passed
  PASS share 1.82% (784 of 43029 placed cells, filler, decap and tap left out), limits 0.5 to 3.0%
  PASS distance farthest of 9043 registers u_slice_loader.occupancy\[994\]$_DFF_PN0_ at 223.8 um from spare_02_buf4, limit 250.0 um
  PASS port buffers 110 nets, 0 with more than 255.9 fF (the worst in build/trencher_vr_a1/reports/port_buffers_base.txt)

trencher_vr_a1 (sign-off)
-------------------------

============================== ===================== ===================== =====================
Slack (ns)                     ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
============================== ===================== ===================== =====================
setup, func                    +0.940                +4.998                +5.429
setup, shift                   +3.756                +10.723               +11.558
hold, func and shift           +0.263                +0.125                +0.079
============================== ===================== ===================== =====================

Release 1.4 (signoff-9): setup +1.043, +5.010 and +5.432 ns (func), +3.751 ns
at ss in shift, hold +0.259, +0.123 and +0.076 ns. The worst func path at ss
runs from u_line_buffer.read_slot_stage[5] to line_din0[131], inside the line
buffer, as before.

Clocks: mean arrival of clk at the port registers 2.676, 1.516 and 1.020 ns and
of ring_clk 2.761, 1.539 and 1.028 ns at ss, tt and ff; port registers at most
0.186 ns from the mean (the plan's limit is 0.38 ns); clock slew 117.7 ps at tt. Own check at ss: clk 2.245 to 2.746 ns, skew
0.501 ns, ring_clk skew 0.147 ns, worst port register 0.225 ns from the mean.
Static drop 0.061% on each rail. Power 123.6 mW on the workload at tt
(release 1.4: 123.5 mW). 36,534 cells synthesized, cell area 504,344 µm², wire
2.56 m.

Decided: runs/signoff.csv with the derivative's new rows and
runs/release-1.4.1.sha256 are committed, and the release run follows
(release-1.4.1).
