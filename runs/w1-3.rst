w1-3: the derivative's CI branch, port clock check and warp rate
================================================================

State: main at commit fbc832e with the derivative's RTL of commit e0fda0e
(the skip engine's masks under 8 gates each) and its chosen floorplan
(spread, table in the west column) in the working build, at four threads,
while a release run used the machine.

``make ci-w1`` ran the derivative's CI branch in 7 min 3 s, from 19:01:14 to
19:08:13, on a machine loaded with other runs. Every step passed: the
floorplan check (101 of 101) and its three failing inputs, sign-off's early
checks on the placed DEF (lock, placement, constrained, exceptions and sdc;
``SIGNOFF PARTIAL``, the rest left out by --early), the equivalence of the
placed netlist with the RTL, sign-off's function checks, the port clock check
and the warp rate.

The first early run failed on the sdc item, because the sign-off
configuration still named the base's constraints, which derate only the 1 KB
SRAM::

  fail derate/func: u_bank_even.u_sram, u_bank_odd.u_sram, u_line0_even.u_sram and 5 more: derated 5%, with a typical view only (at least 10% each way)

With the derivative's own constraints in the configuration and the design
file, sdc passed 21 of 21.

Sign-off's function checks
--------------------------

::

  PASS  bench        16 of 16 items passed, 46 s
  PASS  coverage     3 of 3 items passed, 53 s
  PASS  mutants      2 of 2 items passed, 286 s
  all       86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
  control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  figures: bench_cycles=32633 bench_samples_per_cycle=1.9998 bench_live_samples_per_cycle=1.9959 bench_sustained_samples_per_cycle=2

The survivors are 10 (u_line0_even's port-1 gate test enable at 1), 11
(u_class's port-0 gate enable held open by its reset term), 22 (the reset
term of the gate u_skip_engine.live_slice[2] stuck, so the gate opens in
every cycle), 29 (resampler capture_valid without reset) and 100 (line buffer
slot 2 never marked finished). Survivor 22 is new with the split of the
masks' gates, and model-w1 had 27 of 30 before the split. The draw now stands
at the bar.

Port clock check
----------------

``make port-clocks-w1`` binds the monitor to both SRAM masters
(trencher_vr_w1/port_clocks.patch on top of the power revision's monitor
patch) in a copy of the derivative's bench::

  damage and run                                                                           flagged port                                               watched  edges verdict
  none, +cases=tests/cases_w1 +test=workload                                               -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=dense_sparse                                           -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=scanline_boundary                                      -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=frames                                                 -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=backpressure                                           -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=error_response                                         -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=table_writes                                           -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=core_reset                                             -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=ring_reset                                             -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=both_resets +verilator+rand+reset+2                    -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=edges                                                  -                                                               18      0 BENCH PASS
  none, +cases=tests/cases_w1 +test=odd_runs                                               -                                                               18      0 BENCH PASS
  u_line0_even: the port-1 gate's test enable held at 1, +cases=tests/cases_w1 +test=workload trencher_vr_tb.dut.u_line0_even.u_sram.u_port_clocks.clk1       18    501 BENCH FAI
  u_class: the port-0 gate's enable tied to 1, +cases=tests/cases_w1 +test=workload        trencher_vr_tb.dut.u_class.u_sram.u_port_clocks.clk0            18    463 BENCH FAIL
  port_clocks PASS: the monitor passes the revision's RTL in all 12 runs and fails on each damaged gate, on its port alone

It catches survivors 10 and 11 of the draw. Survivor 22 is no SRAM port and
is not seen.

Warp rate
---------

``make warp-rate-w1``: 25 bands, 1,600 pixels in 1,600 ready cycles, minimum
and overall 1.0000 pixels per ready cycle, on the derivative's workload.
