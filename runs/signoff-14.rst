signoff-14: f1 and m1 levels rebuilt, area derivative on the released width
===========================================================================

Run signoff-13 signed off all nine levels, but the project's clock check then
failed on both f1 levels. The f1 ECO had joined the new register
write_error_copy to clknet_leaf_0_ring_clk, the leaf that also clocks the
register-file gate u_ring_node.register_gate[7].u_gate.u_gate. That leaf runs
about 0.8 ns ahead of the rest of the ring_clk tree, so ring_clk's skew was
0.941 ns at ss_100C_1v60 against the 0.6 ns limit and the start's 0.136 ns.
The same run also laid trencher_vr_a1 out on a die widened by the mended
netlist to 2,111.40 µm, against the released 2,110.02 µm.

Commit 2c0b7ce changed the f1 ECO so that a new register joins the clock leaf
of the nearest start flip-flop and never that of a clock gate, and the ECO
scripts rebuilt the two f1 levels and the two m1 levels on top of them. The f1
patch report now reads::

  joined u_ring_node.write_error_copy$_DFFE_PN0P_ CLK clknet_leaf_13_ring_clk u_ring_node.payload_low\[3\]$_DFFE_PP_ 14.79

The floorplan of trencher_vr_a1 now keeps the released width through
A1_DIE_WIDTH in trencher_vr_a1/settings.mk, and trencher_vr_a1 and
trencher_vr_p1, which takes its die, were laid out again. The floorplan check
of both gives::

  PASS outline/area 2110.02 x 2118.88 um, 4470879 um2, limit 4500000

Sign-off ran with ``signoff run --record signoff/<level>.toml`` on the six
levels that changed: trencher_vr_f1, trencher_vr_eco_f1 and
trencher_vr_eco_m1 with -j 4 from 05:48, and trencher_vr_m1, trencher_vr_a1
and trencher_vr_p1 with -j 5 from 06:20 and 06:25. A CI run shared the
machine throughout, so the run times are not those of an idle machine. Every
level passed::

  SIGNOFF PASS trencher_vr_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_a1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_p1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record wrote the six levels' figures to runs/signoff.csv. trencher_vr,
trencher_vr_eco and trencher_vr_90 keep their layouts and figures of run
signoff-13.

Figures
-------

The figures are sign-off's. Setup is at ss_100C_1v60, and the worst hold lies
at ff_n40C_1v95 on every level. Skew is sign-off's clock_skew_ns and
insertion its clock_latency_ns, the larger of the two clocks' mean arrivals.
Utilization is that of the project's floorplan check on the routed DEF,
filler and decap left out.

=================== ======== ======== ======== ======= ========= ===== ====== ====== ======= ===========
Level               Setup    Setup    Worst    Skew    Insertion Power IR     Cells  Cell    Utilization
                    func     shift    hold     ns      ns        mW    drop   synth. area    routed
                    ns       ns       ns                               %             µm²
=================== ======== ======== ======== ======= ========= ===== ====== ====== ======= ===========
trencher_vr_f1      +0.710   +3.820   +0.080   0.612   2.709     123.6 0.065  36,739 502,507 46.03%
trencher_vr_eco_f1  +0.442   +3.817   +0.080   0.612   2.710     123.7 0.065  36,739 503,856 46.06%
trencher_vr_m1      +0.709   +3.811   +0.080   0.612   2.709     123.6 0.065  36,873 502,507 46.03%
trencher_vr_eco_m1  +0.442   +3.815   +0.080   0.612   2.710     123.7 0.065  36,873 503,856 46.06%
trencher_vr_a1      +0.957   +3.650   +0.060   0.538   2.913     123.4 0.061  36,873 504,042 66.55%
trencher_vr_p1      +1.045   +2.352   +0.023   0.653   3.218     86.1  0.066  34,103 500,526 66.44%
=================== ======== ======== ======== ======= ========= ===== ====== ====== ======= ===========

Before and after, from run signoff-13's record and this run's runs/signoff.csv:

=================== ================= ================= ================= =============== =================
Level               Setup func, ns    Setup shift, ns   Hold, ns          Skew, ns        Cell area, µm²
=================== ================= ================= ================= =============== =================
trencher_vr_f1      +0.709 / +0.710   +3.811 / +3.820   +0.080 / +0.080   0.936 / 0.612   502,514 / 502,507
trencher_vr_eco_f1  +0.442 / +0.442   +3.797 / +3.817   +0.080 / +0.080   0.936 / 0.612   503,861 / 503,856
trencher_vr_m1      +0.708 / +0.709   +3.808 / +3.811   +0.080 / +0.080   0.936 / 0.612   502,514 / 502,507
trencher_vr_eco_m1  +0.442 / +0.442   +3.791 / +3.815   +0.080 / +0.080   0.936 / 0.612   503,861 / 503,856
trencher_vr_a1      +0.932 / +0.957   +3.902 / +3.650   +0.081 / +0.060   0.565 / 0.538   507,208 / 504,042
trencher_vr_p1      +1.175 / +1.045   +2.645 / +2.352   +0.072 / +0.023   0.493 / 0.653   496,372 / 500,526
=================== ================= ================= ================= =============== =================

Power, IR drop and synthesized cells are unchanged on the f1 and m1 levels.
trencher_vr_a1 goes from 123.7 to 123.4 mW and trencher_vr_p1 from 86.3 to
86.1 mW, with the IR drop at 0.061% and 0.066% as before. Insertion moves from
2.880 to 2.913 ns on trencher_vr_a1 and from 3.147 to 3.218 ns on
trencher_vr_p1, both set by ring_clk.

trencher_vr_p1's shift setup at ss is +2.352 ns on the path from ring_in_valid
to u_ring_node.table_refused[31], 1.298 ns below trencher_vr_a1's +3.650 ns on
the same path, so the revision misses trencher_vr_a1's margin in shift. Its
skew figure of sign-off, 0.653 ns, lies above the specification's 0.6 ns. No
sign-off item limits that figure, and the project's clock check, which holds
the limit, gives 0.543 ns for clk and passes.

The mutant draw catches 29 of 30 and 19 of 20 in control logic on the f1, m1
and a1 levels, and 28 of 30 and 19 of 20 on trencher_vr_p1. Coverage is 99.7%
of lines and 99.2% of branches on all six.

Own checks
----------

The own checks ran on the final layouts of all nine levels after the fix. On
trencher_vr_f1 and trencher_vr_eco_f1 the floorplan checks, the clock check in
both modes, the scan shift (52 tied spares passed over), the four-state runs
and the spare check pass. ring_clk's figures now sit with the start's. On
trencher_vr_f1::

  ring_clk  ss_100C_1v60     866    2.503    2.639    0.136    2.583    165    -0.074 u_ring_node.table_refused[30]$_DFFE_PN0P_        0.167 u_ring_node.threshold[0]$_DFF_PN1_/CLK
  ring_clk  ss_100C_1v60       2.639      2.633      0.136      0.136     -0.074     -0.074
  check_clocks: every clock within the limits

On trencher_vr_m1 and trencher_vr_eco_m1 the floorplan check, the clock check
against the f1 start (ring_clk 0.136 and 0.135 ns at ss), the scan shift
(chain 7 of 867 flops), the four-state runs, make check-spares-m1, make
check-layers-m1 and the port buffer check pass, and each failing input fails
as it must. The layer check finds li1, via3, met4, via4 and met5 unchanged and
gives the polygons of the changed layers::

  NOTE changed/mcon: 32 polygons and 0.6851 um2 differ
  NOTE changed/met1: 391 polygons and 93.4695 um2 differ
  NOTE changed/met3: 134 polygons and 166.6845 um2 differ
  PASS port buffers 110 nets, 0 with more than 0.5 fF over the start

On trencher_vr_a1 and trencher_vr_p1 the floorplan, clock, scan shift,
four-state, spare and port buffer checks pass. The clock check gives clk
skews of 0.454 and 0.543 ns at ss, and 82 clock gates on clk in
trencher_vr_p1. The farthest register lies 223.7 and 223.5 µm from a spare,
and the worst port buffer drives 180.1 and 150.9 fF against the limit of
204.1 fF. p1-test-check-clocks fails on a gate moved behind a leaf, as it must, and
port-clocks-p1 passes the revision in all twelve runs and fails on each
damaged gate. clock-extremes lists clk's latest sinks at 2.899 ns on
trencher_vr_a1 and 3.226 ns on trencher_vr_p1 (late rising arrival), while the
clock check gives a maximum of 2.761 and 3.072 ns on the same layouts.

equivalence-p1-m1 and equivalence-p1-wrapper give equivalent, dout-p1 passes
the twelve runs, and test-equivalence-p1 fails on each damaged copy. The power
records pass on the sign-off tables of this run: power-breakdown-a1, duty-a1,
gating-record-p1 and power-compare-p1, with their failing inputs. The
comparison gives 123.401 mW for trencher_vr_a1 and 86.127 mW for
trencher_vr_p1 (-37.274 mW).

check-except matches the except lists of all four f1 and m1 levels to their
patch reports (14, 14, 17 and 16 names). The warp rate is 1.0000 in every band
on the base, grade, f1, m1 and p1 copies. make handoff built the views of all
nine levels, make check-models passes on all nine with 0 faults, and the
reset-cut check passes on the six synthesized netlists. The views' read-back
of trencher_vr_p1 gives a shift setup of +1.740 ns at ss against sign-off's
+2.352 ns. On every level the read-back gives less setup slack at ss than
sign-off, so the views' figures and sign-off's differ.

Failed or not run
-----------------

* The first sign-off run of trencher_vr_m1, started at 05:48 beside three
  others, was stopped by the kernel's out-of-memory killer. It ran again at
  06:20 with -j 5 and passed.
* In the first pass of the own checks, power-breakdown-a1 and
  gating-record-p1 failed because they ran before the sign-off runs of
  trencher_vr_a1 and trencher_vr_p1 had written their power tables. The
  tables of run signoff-13 did not match the new netlists (2,799 and 5,962
  instances missing). Both ran again afterwards and passed.
* check-released and test-check-released were not run, because make signoff
  no longer runs them.
* The global route of the new trencher_vr_a1 and trencher_vr_p1 layouts was
  not judged against the figures of runs a1-3 and p1-2.
