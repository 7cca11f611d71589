release-1.6: the release bars on the nine mended levels
=======================================================

``signoff run -j 4 --release signoff/<level>.toml --out
build/signoff/release_<level>`` on each of the nine shipping levels, in clean
clones beside the lock with build/ linked to the cache of runs signoff-13 to
signoff-15, whose layouts no later commit changes. Three runs went side by
side. The levels whose configuration and rows signoff-15 left unchanged ran in
a clone of commit f2ae890, and trencher_vr_eco, the f1 levels and
trencher_vr_p1 in a clone of commit b70384e, which holds their new share goals
and rows.

==================== ======= ====== ================================================================ ==========
Level                Commit  Time   Verdict                                                          Record
==================== ======= ====== ================================================================ ==========
trencher_vr          f2ae890 1904 s SIGNOFF PASS: 30 passed; n/a frozen, rebuilt, levels, faults     19 of 19
trencher_vr_eco      b70384e 1652 s SIGNOFF PASS: 31 passed; n/a rebuilt, levels, faults             20 of 20
trencher_vr_90       f2ae890 1565 s SIGNOFF PASS: 30 passed; n/a frozen, rebuilt, levels, faults     19 of 19
trencher_vr_f1       b70384e 1903 s SIGNOFF PASS: 31 passed; n/a rebuilt, levels, faults             20 of 20
trencher_vr_eco_f1   b70384e 2018 s SIGNOFF PASS: 31 passed; n/a rebuilt, levels, faults             20 of 20
trencher_vr_m1       f2ae890 1681 s SIGNOFF PASS: 31 passed; n/a rebuilt, levels, faults             19 of 19
trencher_vr_eco_m1   f2ae890 1982 s SIGNOFF PASS: 31 passed; n/a rebuilt, levels, faults             19 of 19
trencher_vr_a1       f2ae890 1336 s SIGNOFF PASS: 30 passed; n/a frozen, rebuilt, levels, faults     19 of 19
trencher_vr_p1       b70384e 1273 s SIGNOFF PASS: 30 passed; n/a frozen, rebuilt, levels, faults     19 of 19
==================== ======= ====== ================================================================ ==========

The time is the elapsed time at which the run's last check ended, from its
log. The record check found every figure equal to runs/signoff.csv, and the
lock check passed in every run. The clones' working trees were still clean
afterwards.

Decided: release 1.6 is the commit that adds this record. It holds the
layouts that runs signoff-13, signoff-14 and signoff-15 signed off, and
runs/release-1.6.sha256 holds the checksums of their 24 synthesized netlists,
final netlists and final DEFs, which make check-released compares. The
commits after f2ae890 and b70384e change no layout, constraint or
configuration of the levels run there.

trencher_vr_w1 is not in the release: it is not routed (signoff/pending).
