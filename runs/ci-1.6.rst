ci-1.6: CI with the derivative's repeaters, and the free-space guard
====================================================================

.ci/run on clean clones, with an empty HOME and a bare environment (``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``).

========= ========= ============ ==============================================================
Try       Commit    Wall time    Result
========= ========= ============ ==============================================================
1         420b1eb   16 min 55 s  ci: every check passed (idle machine, about 19 GB free at the start)
2         ca5a362   20 min 4 s   ci: every check passed; check-released on 21 checksums, the
                                 derivative's from release 1.4.1; beside the release run of
                                 sign-off on trencher_vr_a1 (six cores)
3         97e51e0   20 min 22 s  ci: every check passed (idle machine); the commit adds only the
                                 README and run records to ca5a362
========= ========= ============ ==============================================================

Try 3 is 22 s over the 20-minute aim, on an idle machine. Passes of nearly the
same work took from 16 min 55 s to 20 min 22 s here (18 min 35 s to 31 min 0 s
in ci-1.5). No check was moved to make signoff: the overrun lies within that
spread, and far inside the 180-minute limit.

A CI pass of 420b1eb outside these tries failed after 632 s in
ci-eco-chains, with the derivative's log complete and the failing job's lines
not in the part that was kept. Try 1, on the same commit and the same
machine, passed. By the sizes of the caches then on the disk that holds the
build, about 6 GB were free at that time, and CI's build takes about 13 GB
(13 GB in try 1). A disk that fills
part way is the likely cause; it was not reproduced. Old build caches were
removed (82 GB free afterwards).

.ci/run now stops at the start when fewer than ``CI_FREE_GB`` (16) GB are free
for build/, with a message. It was seen failing once on a demand it cannot
meet, before make runs::

  $ env -i PATH=/usr/bin:/bin CI_FREE_GB=100000 .ci/run
  ci: 81 GB free for build/, at least 100000 GB needed
  (exit 1)

What the commits add to CI against ci-1.5: the derivative's spare stage now
inserts three repeaters before its legalisation (make ci-a1 runs it), and
check-released holds the derivative to runs/release-1.4.1.sha256. No check
moved.
