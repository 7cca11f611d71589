signoff-11: nine levels from a clean checkout, with the power revision
=======================================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` (SIGNOFF_CORES 5) on a clean
clone of commit efdca69 beside the lock, with build/ linked to an empty cache
folder. The run rebuilt all nine levels to GDS, ran sign-off on each with
``--record``, three at a time, then the project's own checks on each layout
(the m1 levels' with their failing inputs), the power breakdowns, duty runs
and gating record with their failing inputs, the revision's proofs against m1
with their failing inputs, check-except, check-released, the warp rate of each
RTL, the hand-off views of all nine levels and make check-models. It took
133 minutes and ended with exit 2, on check-models alone (below).

::

  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_a1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_p1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rows of the eight levels of release 1.4.1 came out as committed, and
trencher_vr_p1 wrote its 17. check-released passed on all 21 checksums of
releases 1.0 to 1.4.1. The revision's synthesized netlist, final netlist and
final DEF equal those of the working build of run p1-2, and
runs/release-1.5.sha256 holds their checksums.

Own checks
----------

Every own check of every layout passed, and every failing input failed as it
must, but check-models on trencher_vr_p1. On trencher_vr_p1::

  PASS utilization/placed 66.24% in trencher_vr_p1.def, filler and decap left out
  clk  ss_100C_1v60  8240  2.799  3.266  0.467  3.070  237  -0.213 u_frame_writer.aw_start[22]$_DFFE_PP_
  clock gates of clk: 82, on the nets of 24 hubs
  check_clocks: every clock within the limits
  scan shift passed
  xcheck passed
  farthest register u_skip_engine.staged_lane0\[102\]$_DFF_P_, 221.5 um from spare_09_dff (centres, Manhattan)
  PASS port buffers 111 nets, 0 with more than 255.9 fF (the worst in build/trencher_vr_p1/reports/port_buffers_base.txt)
  FAIL gates/u_bank_even.u_gate0.u_gate clock pin on clock_leaf6940, not on a hub's net
  check_clocks fails on a clock gate behind a leaf, as it must
  duty PASS 109 groups, 13 more in the other netlist, 18 SRAM ports
  m1: tools/equivalence_p1.sh netlists build/p1_equivalence/m1 build/m1/synth.v build/trencher_vr_p1/placed/synth.v
  equivalent
  equivalent
  tests: 12, 9 s
  the synthesis job fails on swapped SRAM data pins, as it must
  the wrapper job fails on a port-1 gate on csb0, as it must
  the bench fails on a read of dout after an unselected edge, as it must

The model check passed on the eight other levels (0 faults) and failed on the
revision's views::

  FAIL func ss_100C_1v60 m_axi_awvalid late rise: model 4.5827 ns, layout 4.5791 ns, +3.7 ps beyond -2.8/+2.8 ps
  FAIL func ss_100C_1v60 m_axi_awaddr[31] late rise: model 4.7127 ns, layout 4.7086 ns, +4.1 ps beyond -2.8/+2.8 ps
  FAIL shift ss_100C_1v60 scan_out[3] late fall: model 4.9636 ns, layout 4.9594 ns, +4.2 ps beyond -3.3/+3.3 ps
  check_models trencher_vr_p1: FAIL, 21 faults

At ss every late clock-to-output arc of the revision's slow model lies 3.0 to
4.2 ps above the layout, and its early arcs about 1 ps below it, against 1.3 ps
at most on the other levels; 8 func and 13 shift arcs pass their bound by 0.1
to 1.4 ps. The model is pessimistic there. The cause was not traced in this
run: the clock paths of the revision are longer by the gated branches'
balance (3.27 against 2.68 ns of mean arrival at ss), and the check's note says
that the model's early and late tables already differ by 1 to 11 ps. The miss
stands in signoff/pending under check_models_trencher_vr_p1.

trencher_vr_p1 (sign-off)
-------------------------

============================== ===================== ===================== =====================
Slack (ns)                     ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
============================== ===================== ===================== =====================
setup, func                    +1.149                +4.931                +5.288
setup, shift                   +4.005                +10.742               +11.572
hold, func and shift           +0.232                +0.128                +0.063
============================== ===================== ===================== =====================

Clocks: mean arrival of clk at the port registers 3.273 ns at ss, sign-off's
skew 0.446 ns, port registers at most 0.181 ns from the mean. Static drop
0.084% on each rail. Power 85.5 mW on the workload at tt. 34,011 cells
synthesized, 41,922 placed, cell area 492,622 µm², wire 2.59 m, 0 router and
0 DRC violations.

Decided: runs/signoff.csv with the revision's rows and runs/release-1.5.sha256
are committed (6d809a1), and the release run follows (release-1.5).
