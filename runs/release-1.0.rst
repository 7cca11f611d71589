release-1.0: the release bars on both revisions
===============================================

Release 1.0 is commit 3d8c986. After signoff-5, ``signoff run
signoff/trencher_vr.toml --release -j 7`` and ``signoff run
signoff/trencher_vr_eco.toml --release -j 7`` ran side by side on the clean
clone of that commit. The layouts were those that signoff-5 rebuilt from
commit 1decbd6, and the later commit changes only documents and
runs/signoff.csv. Both passed, with the record check comparing every figure
against runs/signoff.csv::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS trencher_vr: 30 passed; not applicable: frozen, rebuilt, levels,
  faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS trencher_vr_eco: 31 passed; not applicable: rebuilt, levels,
  faults

The figures equal those of signoff-5: setup +0.907 ns and +0.465 ns, and hold
+0.107 ns and +0.106 ns, for trencher_vr and trencher_vr_eco. Nothing is
pending for either revision.
