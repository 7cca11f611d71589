model-w1: the reference model at the wide derivative's geometry
===============================================================

The reference model takes the row length and the scanline width as a geometry,
256 columns and 512 pixels for the released levels (the default) and 512
columns and 1,024 pixels for trencher_vr_w1. The positions of the header,
descriptor and SCREEN fields, the scanline slot and the pixel range of the
resampler and the warp follow from it. With ``--geometry w1`` the case
generator writes the derivative's twelve runs into tests/cases_w1, and the
model checks them with the same option. The runs below were made on commit
2957b33 from the repository root.

Released cases
--------------

The released cases come out byte for byte unchanged. The model tests grow from
18 to 26, with the base's and the derivative's field packing, a column at 511,
a pixel at 1,023, both ends of the derivative's shift range, the cost of a
dense row pair of 512 columns and the check of tests/cases_w1::

  $ python3 model/test_model.py
  pass test_base_field_packing
  ...
  pass test_w1_pixel_1023
  pass test_w1_shift_range_ends
  (26 pass, exit 0)
  $ python3 model/generate_cases.py > /dev/null
  $ git diff --exit-code --stat -- tests/cases
  (no output, exit 0)
  $ python3 model/trencher_model.py tests/cases
  backpressure: ok
  ...
  workload: ok
  (15 parts ok, exit 0)

The tree of tests/cases is 4bd6ddb before and after the change.

Derivative's cases
------------------

::

  $ python3 model/generate_cases.py --geometry w1
  test                   frames  beats pixels bursts  loader  pairs  cycles
  workload                    5  11642   1600     50   22790  30840   35528
  dense_sparse                1    845    160      5    1620   1601    5547
  scanline_boundary           1   1266    160      5    2400   4572    8564
  scanline_boundary_spaced      1    562     32      2     770    637    4696
  frames                      5   1331    232      9    2478   3019    7495
  backpressure                3   3275   1250     46    6475   6425   11700
  error_response              2    848    204     12    1573   1852    5929
  table_writes                3    641     96      6    1196   1407   11583
  core_reset                  2   1067    512     16    1987   2372    6510
  core_reset_after            2    552    192     12    1026   1275    5347
  ring_reset                  3    594    144      6    1097   1308    8508
  both_resets                 1    228     32      2     425    498    4402
  both_resets_after           2    386     64      4     706    830    4870
  edges                       2    400    390     18     432    223    4570
  odd_runs                    1    436     96      3     626    496    4548
  $ git diff --exit-code --stat -- tests/cases_w1
  (no output, exit 0)
  $ python3 model/trencher_model.py --geometry w1 tests/cases_w1
  (15 parts ok, exit 0)

The cycles column is the generator's estimate of the testbench cycles. It sums
to 129,797 for tests/cases_w1 against 107,597 for tests/cases (1.21 times), and
the streams hold 24,073 beats against 15,886. Checked at the base's geometry,
the derivative's cases fail in every part, as they must::

  $ python3 model/trencher_model.py tests/cases_w1
  backpressure: mismatch in expected_memory.hex, expected_bursts.hex, expected_counters.hex, meta.hex
  ...
  (15 parts with mismatches, exit 1)

``make model-check``, which now regenerates and checks both folders, passes in
9.5 s.

Case sizes
----------

Bytes of the .hex files of each run. Seven runs keep the base's row pairs, so
only their streams differ from the base's, at the same size.

================== ============ ==============
Run                tests/cases  tests/cases_w1
================== ============ ==============
workload           157,740      275,004
dense_sparse       15,129       23,004
scanline_boundary  35,375       46,715
frames             33,950       33,950
backpressure       50,679       93,159
error_response     23,964       23,964
table_writes       22,395       22,395
core_reset         51,387       51,387
ring_reset         19,920       19,920
both_resets        19,632       19,632
edges              15,936       17,784
odd_runs           13,305       13,305
total              459,412      640,219
================== ============ ==============

Opaque mask sweep in the spaced part
------------------------------------

Sign-off's function check on trencher_vr_w1 caught 25 of 30 drawn mutants over
all modules, one short of its bar, and 18 of 20 in control logic. Three
survivors were gaps in the derivative's cases: the compositor's bypass from
three blends back with bit 7 of its older pair inverted, and the opaque mask's
update of pair 43 always taken and of pair 410 never taken. A w1 row pair
issues 257 pairs, so no two blends three cycles apart were 128 pairs apart; no
run had pixels 86 and 87 live and clear after an opaque report in their
scanline; and pixels 820 and 821 never turned opaque and then live again.

The spaced part of scanline_boundary keeps the base's two scanlines and adds
one over each half of the opaque mask, at shifts 2 and 512. Each holds seed
voxels, a faint row pair that must issue every pair not yet opaque, an opaque
row pair, and a last row pair that must skip every pair the opaque one covered.
The generator checks that each of the 512 pairs is skipped at least once with
all its live pixels opaque, and issues at least once after both lanes have
reported while it is still clear. Each half's opaque seed is a pair that the other half issues. In
the upper scanline the seeds issue pairs 256, 296, 336 and 384 on consecutive
cycles with only 256 opaque, so a blend forwarded from 256 to 384 makes 384
opaque and lowers the lane samples. The part grows from 562 to 1,370 beats and
from 890 to 2,952 exact lane samples. The other eleven runs and the released
cases are unchanged::

  $ python3 model/generate_cases.py --geometry w1
  ...
  scanline_boundary_spaced      1   1370     96      6    2346   2184    6272
  ...
  $ python3 model/generate_cases.py > /dev/null
  $ git diff --exit-code --stat -- tests/cases
  (no output, exit 0)

All twelve runs pass in the simulator on the derivative's RTL with both SRAM
models, on seeds 1, 2 and 3. The workload keeps 32,633 cycles and 2.000000
sustained samples per fed cycle, and scanline_boundary prints::

  scanline_boundary_spaced: LANE_SAMPLES rose by 2952 (model 2952, bounds 2952 to 4368)
  scanline_boundary: 0 errors (bench 0, stream 0, frame memory 0, ring 0)
  BENCH PASS

Sign-off's function check (``signoff run -j 4 signoff/trencher_vr_w1.toml
--only lock,design,bench,coverage,mutants``) passes lock, design, bench,
coverage and mutants::

  lines     99.708 % (at least 90), 1364 of 1368 covered
  branches  99.367 % (at least 90), 471 of 474 covered
  all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
  control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

All three mutants are caught in scanline_boundary, by the spaced part's lane
samples (2,948 for the bypass and pair 43, 2,954 for pair 410, against 2,952).
Coverage is unchanged. Sign-off's rtl_simulation_s for the twelve runs is
6.1 s against 7.2 s in the check before the change, scanline_boundary taking
0.83 s against 0.42 s; ``make model-check`` passes.

Four survivors remain, none of them a gap in the cases. Two hold an SRAM port
clock on (the test enable of u_line0_even's port-1 gate at 1, and the reset
term of u_class's port-0 gate), which changes no output while the chip select
is high. resampler capture_valid without reset follows read_valid, which is
reset, from the first clock edge. The line buffer's scanline end for
slot 0 never taken leaves the slot CURRENT instead of FINISHED, and only
assertions tell those two states apart. trencher_vr_p1 keeps survivors of the
same kinds (p1-3, SRAM port clocks).
