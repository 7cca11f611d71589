release-1.2: the release bars on both f1 levels
===============================================

Release 1.2 is commit e00a1c2. After signoff-7, ``signoff run
signoff/<level>.toml --release -j 7`` ran side by side for trencher_vr_f1 and
trencher_vr_eco_f1 in the clone of signoff-7, brought to that commit. The
layouts were those that signoff-7 rebuilt from commit 676aa73: the later
commits change only documents, runs/signoff.csv and check targets, and make
found every stage up to date. Both passed, with the record check comparing
every figure against runs/signoff.csv. Each took about 25 minutes::

  PASS  frozen       7 of 7 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS trencher_vr_f1: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       20 of 20 items passed
  SIGNOFF PASS trencher_vr_eco_f1: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of signoff-7: setup +0.907 ns and +0.462 ns, hold
+0.107 ns and +0.106 ns, and 2.22% and 2.18% of the start's cells added, moved
or resized, for trencher_vr_f1 and trencher_vr_eco_f1. The released levels were
not run with --release again. They rebuilt byte for byte in signoff-7 (make
check-released on all eight checksums), so their release 1.0 and release 1.1
runs stand. Nothing is pending for any level.

A trial of .ci/run on a clean clone of e00a1c2, with an empty HOME and a bare
environment, passed in 17 minutes 26 seconds while both release runs shared
the machine.
