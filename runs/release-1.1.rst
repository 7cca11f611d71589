release-1.1: the release bars on all three levels
=================================================

Release 1.1 is commit f799b2f. After signoff-6, ``signoff run
signoff/<level>.toml --release -j 5`` ran side by side for trencher_vr,
trencher_vr_eco and trencher_vr_90 on the clean clone of that commit, each with
its own output folder. The layouts were those that signoff-6 rebuilt from
commit 489aedb, and the later commits change only documents, runs/signoff.csv
and pictures. All three passed, with the record check comparing every figure
against runs/signoff.csv. Each took 32 to 35 minutes::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS trencher_vr: 30 passed; not applicable: frozen, rebuilt, levels,
  faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS trencher_vr_eco: 31 passed; not applicable: rebuilt, levels,
  faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS trencher_vr_90: 30 passed; not applicable: frozen, rebuilt,
  levels, faults

The figures equal those of signoff-6: setup +0.907 ns, +0.465 ns and
+0.706 ns, and hold +0.107 ns, +0.106 ns and +0.106 ns, for trencher_vr,
trencher_vr_eco and trencher_vr_90. Nothing is pending for any level.

The released revisions
----------------------

trencher_vr and trencher_vr_eco must stay as release 1.0 shipped them (SG-1 of
the design review). runs/release-1.0.sha256 holds the checksums of their
synthesized netlist, final netlist and final DEF, from a build of commit
3d8c986 (release 1.0) in a clean clone with ``make THREADS=4 finish eco``.
make check-released compares a build against it, and ran in signoff-6 on the
clean clone of 489aedb and in the trial CI of f799b2f on another clean clone.
Every file matched in both::

  343240d7026084a7...  build/trencher_vr/synth.v                          OK
  393fdc22f8418f8f...  build/trencher_vr/final/trencher_vr.v              OK
  7eb59479203de993...  build/trencher_vr/final/trencher_vr.def            OK
  d20b6e5d203a35e5...  build/trencher_vr_eco/final/trencher_vr_eco.v      OK
  fa542b3a6868a336...  build/trencher_vr_eco/final/trencher_vr_eco.def    OK

The flow scripts that the grade shares (floorplan, clock tree, timing and final
stages, and the make rules) take the grade's differences through variables
that the 78 MHz levels leave unset, and the ECO stages changed only the name of
a report field (fill_removed). The ECO's final database also rebuilt
byte for byte after that rename. make test-check-released shows the comparison
failing on a copy of the checksums with one digit changed.
