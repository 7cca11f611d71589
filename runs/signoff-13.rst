signoff-13: nine levels laid out again from the mended copies
==============================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` (SIGNOFF_CORES 5) in the
working tree of main at commit 940a0da with the later commits 106225f, 93d971c
and ad1bd5a, with build/ linked to /var/cache/trencher-vr/build, which held
the layouts of run mend-1. make copied and patched the grade's RTL again and
repeated five syntheses, found every later stage up to date, and ran sign-off
on all nine levels with ``--record``, three at a time. The project's own
checks followed, level by level. The run was stopped by hand after 99 min 49 s
(5,989 s, exit 143) during the clock check of trencher_vr_m1, once the clock
checks of both f1 levels had failed on ring_clk. The machine ran other work
beside it, so the time is not that of an idle machine. The log ends with::

  rc=143 seconds=5989 stopped by hand during the m1 own checks, after the f1 levels' clock check failed on ring_clk

Sign-off passed on every level::

  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_a1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_p1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run used the working tree beside the locked files, so the lock item ran
and passed 3 of 3 on every level. The record wrote new figures of all nine
levels to runs/signoff.csv. Every layout differs from the released ones.

Figures
-------

The figures are sign-off's. Setup is at ss_100C_1v60, and the worst hold lies
at ff_n40C_1v95 on every level. Skew is sign-off's clock_skew_ns and
insertion its clock_latency_ns, the larger of the two clocks' mean arrivals.
Utilization is that of the project's floorplan check on the routed DEF, filler
and decap left out.

=================== ======== ======== ======== ======= ========= ===== ====== ====== ======= ===========
Level               Setup    Setup    Worst    Skew    Insertion Power IR     Cells  Cell    Utilization
                    func     shift    hold     ns      ns        mW    drop   synth. area    routed
                    ns       ns       ns                               %             µm²
=================== ======== ======== ======== ======= ========= ===== ====== ====== ======= ===========
trencher_vr         +0.713   +4.080   +0.079   0.612   2.708     123.6 0.065  36,385 495,906 45.90%
trencher_vr_eco     +0.439   +4.082   +0.079   0.612   2.709     123.7 0.065  36,385 497,252 45.92%
trencher_vr_90      +0.840   +4.743   +0.117   0.480   2.762     135.2 0.077  37,469 506,602 46.11%
trencher_vr_f1      +0.709   +3.811   +0.080   0.936   2.708     123.6 0.065  36,739 502,514 46.03%
trencher_vr_eco_f1  +0.442   +3.797   +0.080   0.936   2.710     123.7 0.065  36,739 503,861 46.06%
trencher_vr_m1      +0.708   +3.808   +0.080   0.936   2.708     123.6 0.065  36,873 502,514 46.03%
trencher_vr_eco_m1  +0.442   +3.791   +0.080   0.936   2.710     123.7 0.065  36,873 503,861 not run
trencher_vr_a1      +0.932   +3.902   +0.081   0.565   2.880     123.7 0.061  36,873 507,208 not run
trencher_vr_p1      +1.175   +2.645   +0.072   0.493   3.147     86.3  0.066  34,103 496,372 not run
=================== ======== ======== ======== ======= ========= ===== ====== ====== ======= ===========

Before and after, from runs/signoff.csv as committed (signoff-12) and as this
run wrote it:

=================== ================= ================= =============== =================
Level               Setup, ns         Hold, ns          Power, mW       Synthesized cells
=================== ================= ================= =============== =================
trencher_vr         +0.907 / +0.713   +0.107 / +0.079   123.5 / 123.6   36,233 / 36,385
trencher_vr_eco     +0.465 / +0.439   +0.106 / +0.079   123.6 / 123.7   36,233 / 36,385
trencher_vr_90      +0.706 / +0.840   +0.106 / +0.117   136.0 / 135.2   37,155 / 37,469
trencher_vr_f1      +0.907 / +0.709   +0.107 / +0.080   123.5 / 123.6   37,029 / 36,739
trencher_vr_eco_f1  +0.462 / +0.442   +0.106 / +0.080   123.6 / 123.7   37,029 / 36,739
trencher_vr_m1      +0.906 / +0.708   +0.107 / +0.080   123.5 / 123.6   36,860 / 36,873
trencher_vr_eco_m1  +0.462 / +0.442   +0.106 / +0.080   123.6 / 123.7   36,860 / 36,873
trencher_vr_a1      +0.940 / +0.932   +0.079 / +0.081   123.6 / 123.7   36,860 / 36,873
trencher_vr_p1      +1.149 / +1.175   +0.063 / +0.072   85.5 / 86.3     34,011 / 34,103
=================== ================= ================= =============== =================

trencher_vr_a1 and trencher_vr_p1 now have a die of 2,111.40 x 2,118.88 µm
(4,473,803 µm²), against 2,110.02 µm wide before, with the notch's size
unchanged. The clock skew figure of sign-off, which no sign-off item limits,
reads 0.612 ns on trencher_vr and trencher_vr_eco, above the specification's
0.6 ns. The project's clock check, which holds that limit, gives 0.497 ns on
both and passes. trencher_vr_p1's shift setup at ss is +2.645 ns on the path
from ring_in_valid to u_ring_node.table_refused[31], 1.257 ns below
trencher_vr_a1's +3.902 ns on the same path.

Sign-off's ECO share still divides by the 41,809 placed cells of the base of
run signoff-3. trencher_vr_eco's 273 changed cells (145 added, 126 moved, 2
resized) give 0.65%, and the mended base has 42,858 placed cells.

The mutant draw catches 29 of 30 on every level but trencher_vr_p1 (28 of 30,
the port gate survivor as in p1-3). On trencher_vr and trencher_vr_eco it
catches 18 of 20 in control logic and leaves survivor 93, the status request's
move condition stuck at 1, which make test-reset-cut-free catches (Verification
chapter, section Mutants and known weaknesses). The other levels catch 19 of
20. Coverage is 99.7% of lines and 99.2% of branches on every level.

Own checks
----------

On trencher_vr, trencher_vr_eco and trencher_vr_90 every own check passed: the
floorplan check on the placed and routed DEF, the clock check in both modes
(on trencher_vr_eco against the base within 10 ps), the scan shift and the
four-state runs on the RTL and the final netlist. On trencher_vr::

  PASS utilization/placed 45.90% in trencher_vr.def, filler and decap left out
  PASS scan/coverage 9088 of 9088 scan flops in a chain, 0 spares with a tied clock passed over
  clk       ss_100C_1v60    8241    2.264    2.761    0.497    2.568    238    -0.122 u_line_buffer.line_addr0[24]$_DFF_P_
  ring_clk  ss_100C_1v60     865    2.497    2.633    0.136    2.577    165    -0.074 u_ring_node.payload_low[4]$_DFFE_PP_
  check_clocks: every clock within the limits
  scan shift passed

On trencher_vr_f1 and trencher_vr_eco_f1 the floorplan checks, the scan shift
(52 tied spares passed over), the four-state runs and the spare check passed,
and the clock check failed in both modes on ring_clk alone. clk kept the
start's figures. On trencher_vr_f1::

  ring_clk  ss_100C_1v60     866    1.714    2.655    0.941    2.588    165    -0.078 u_ring_node.table_refused[30]$_DFFE_PN0P_
  FAIL skew/ring_clk/ss_100C_1v60 0.941 ns
  FAIL base/latency/ring_clk/ss_100C_1v60 +0.022 ns from the base
  FAIL base/skew/ring_clk/ss_100C_1v60 +0.805 ns from the base
  check_clocks: 7 over the limits
  PASS distance farthest of 9091 registers u_slice_loader.occupancy\[1685\]$_DFF_PN0_ at 216.2 um from spare_11_inv_b, limit 250.0 um

The earliest ring_clk sink arrives at 1.714 ns at ss against 2.497 ns on the
start, and the latest at 2.655 ns against 2.633 ns. The f1 patch adds one
ring_clk sink, write_error_copy, and joined its clock to clknet_leaf_0_ring_clk
beside the clock gate u_ring_node.register_gate[7].u_gate.u_gate, whose clock
pin is on that net::

  joined u_ring_node.write_error_copy$_DFFE_PN0P_ CLK clknet_leaf_0_ring_clk u_ring_node.register_gate\[7\].u_gate.u_gate 14.79

Commit 2c0b7ce then changed the f1 ECO so that a new register joins the clock
leaf of the nearest start flip-flop, never that of a clock gate. The layouts it
gives are not part of this run.

The m1 levels start from these layouts, and sign-off gives them the f1
levels' skew (0.936 ns). On trencher_vr_m1 the routed floorplan check passed
(chain 7 of 867 flops, 51 tied spares passed over) before the run was stopped.

Failed or not run
-----------------

Failed:

* the clock check of trencher_vr_f1 and trencher_vr_eco_f1, in func and shift,
  on ring_clk's skew and on its insertion and skew against the start, 7 items
  in each mode

Not run, because the run was stopped:

* the clock check, scan shift, four-state runs, spare check, changes picture
  and port buffer check of trencher_vr_m1, and its failing inputs
  (test-m1-checks, test-check-spares-m1, test-check-port-buffers-m1)
* every own check of trencher_vr_eco_m1, trencher_vr_a1 and trencher_vr_p1,
  p1-test-check-clocks and port-clocks-p1
* the layer check of the m1 levels (check-layers-m1), so no polygon counts
* the power records (power-breakdown-a1, duty-a1, gating-record-p1,
  power-compare-p1) and their failing inputs, clock-extremes of both
  derivatives and gate-enables
* equivalence-p1-m1, equivalence-p1-wrapper, dout-p1 and test-equivalence-p1
* check-except, check-released and test-check-released
* the warp rate of the five copies
* make handoff and make check-models
