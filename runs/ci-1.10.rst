ci-1.10: CI with the power revision's shift repair and release 1.6
===================================================================

.ci/run on a clean clone of main, with an empty HOME and a bare environment
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``). No other run
shared the machine.

========= ========= ============ ==============================================================
Try       Commit    Wall time    Result
========= ========= ============ ==============================================================
1         a83a5d0   22 min 30 s  ci: every check passed
========= ========= ============ ==============================================================

The work is that of ci-1.9 with the power revision's setup repair in shift on
its global routes, which its route stage now runs (about 2 s). The wide
derivative's branch took 8 min 8 s beside the ECO chains (ci-w1: start
11:18:03, end 11:26:11). The pass lay 2 min 30 s over the 20-minute aim, and
nothing was moved out of CI for it.

After CI, ``make check-released`` in the same clone built only the GDS of two
levels and found all 24 files of runs/release-1.6.sha256 equal: the
synthesized netlists, final netlists and final DEFs of the nine shipping
levels rebuild byte for byte from a clean checkout.
