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
