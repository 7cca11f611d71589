signoff-15: the power revision's shift setup, and the ECO shares on the mended starts
=====================================================================================

trencher_vr_p1 missed trencher_vr_a1's setup margin in shift at ss in run
signoff-14: +2.352 ns against +3.650 ns, on the path from ring_in_valid
through the TABLE_REFUSED incrementer to u_ring_node.table_refused[31]. The
path is a ripple chain of 33 nand2 and nor2 stages after a 22 ns input budget.
ring_clk has 50 ns in func and 40 ns in shift, so every ring_clk path has
10 ns less in shift. The revision's flow repairs setup and recovers power under
the functional constraints alone, where this path has +12.35 ns, so neither
step saw it. trencher_vr_a1 has no recovery and keeps its synthesized sizes,
while the revision's chain is two stages longer and about 20 ps slower a stage.

Commit f2ae890 adds a setup repair under the shift constraints to the
revision's route stage, on the global routes after recovery and hold repair,
to trencher_vr_a1's shift slack plus 0.5 ns (SHIFT_SETUP_SLACK_MARGIN = 4.2 in
trencher_vr_p1/settings.mk). The shift constraints stay loaded for the rest of
the stage, which times nothing more. On the global routes the repair sized up
53 cells and nothing else::

  shift setup_ns before 2.248 after 6.999 margin 4.2

The first global route, its congestion and the relief rounds are unchanged,
and detailed routing left 0 violations. The trial route and sign-off's slack
and electrical checks (``--only slack,electrical``) took 56 s and 70 s.

The ECO share goals of trencher_vr_eco, trencher_vr_f1 and trencher_vr_eco_f1
still divided by the placed cells of their starts before the mend (41,809 and
41,957). Commit 1f027ee divides them by the mended starts' placed cells of run
signoff-13: 42,858 for trencher_vr and 43,003 for trencher_vr_eco. No layout
changes with it.

Sign-off ran with ``signoff run --record`` on the four levels: trencher_vr_p1
with -j 5 from 08:47, trencher_vr_eco with -j 4 from 08:52, trencher_vr_f1 from
09:19 and trencher_vr_eco_f1 from 09:23, beside release runs. Every level
passed::

  SIGNOFF PASS trencher_vr_p1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 30 passed; not applicable: rebuilt, levels, faults, record

Figures
-------

The figures are sign-off's, before (signoff-14) and after (this run's
runs/signoff.csv and report). Setup is at ss_100C_1v60 and hold at
ff_n40C_1v95.

====================== ============ ============
trencher_vr_p1         signoff-14   signoff-15
====================== ============ ============
setup, func            +1.045 ns    +0.961 ns
setup, shift           +2.352 ns    +7.065 ns
hold                   +0.023 ns    +0.036 ns
clock skew             0.653 ns     0.475 ns
insertion              3.218 ns     3.206 ns
power                  86.127 mW    86.145 mW
cell area              500,526 µm²  500,889 µm²
placed cells           43,697       43,715
wire length            2,627,710 µm 2,621,601 µm
====================== ============ ============

The func setup of +0.961 ns keeps trencher_vr_a1's +0.957 ns by 4 ps. Its worst
path is the same as before, from u_core_reset.release_n to the GATE pin of
u_line2_even.u_gate1.u_gate through the reset tree's buffers, and it moves with
the wires of the new detailed route, not with the 53 cells, which the repair
sized on the paths to seven ring_clk endpoints. The shift worst path is now u_ring_node.status_hold[33] to
u_ring_node.frames_in_flight[1], a crossing under its 12.8 ns bound.

====================== ============== ============== ==============
ECO share              before         after          limit
====================== ============== ============== ==============
trencher_vr_eco        0.653%         0.637%         4%
trencher_vr_f1         2.179%         2.126%         4%
trencher_vr_eco_f1     2.171%         2.118%         4%
====================== ============== ============== ==============

Every other figure of the three ECO levels is as in signoff-13 and signoff-14.

Own checks and records of trencher_vr_p1
----------------------------------------

On the new final layout the floorplan, clock, scan shift, four-state, spare
and port buffer checks pass (make p1-own-checks). The clock check gives clk
0.508 ns and ring_clk 0.111 ns of skew at ss, the farthest register lies
223.5 µm from a spare, and the worst port buffer drives 149.9 fF (scan_in[2])
against 204.1 fF. Utilization is 66.46% routed. make p1-test-check-clocks
fails on a gate moved behind a leaf, as it must, and make port-clocks-p1
passes the twelve runs and fails on each damaged gate.

gating-record-p1, test-gating-record and power-compare-p1 pass on this run's
power table (86.145 mW against trencher_vr_a1's 123.401 mW, -37.256 mW).
gate-enables gives a least enable slack of 1.122 ns at ss, on
u_line2_even.u_gate1.u_gate. equivalence-p1-m1 and equivalence-p1-wrapper
give equivalent, dout-p1 passes, test-equivalence-p1 fails on each damaged
copy, and the warp rate is 1.0000. make handoff wrote the revision's views
again, and make check-models passes on all nine levels with 0 faults
(trencher_vr_p1 within +6.3 ps at ss). The views' read-back of trencher_vr_p1
gives +0.775 ns (func) and +6.964 ns (shift) of setup at ss, against
sign-off's +0.961 and +7.065 ns.

make check-released, pointed at runs/release-1.6.sha256 from this build,
passes on its 24 files, and make test-check-released fails on the changed
checksum, as it must.

Failed or not run
-----------------

* The first release run of trencher_vr_eco, started at 08:47 before the ECO
  share was corrected, was stopped.
* The own checks of trencher_vr_eco and the f1 levels were not run again:
  their layouts are those of runs signoff-13 and signoff-14.
