ci-1.7: CI with the power revision's share
==========================================

.ci/run on clean clones, with an empty HOME and a bare environment (``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``).

========= ========= ============ ==============================================================
Try       Commit    Wall time    Result
========= ========= ============ ==============================================================
1         1d4d0ec   22 min 12 s  ci: every check passed; the revision's share added; beside a
                                 duty run and reports in the working build
2         efdca69   17 min 42 s  ci: every check passed (idle machine); the m1 levels' own
                                 checks and their failing inputs moved to make signoff
3         c2a345c   19 min 15 s  ci: every check passed (idle machine); check-released on 24
                                 checksums, the revision's from release 1.5, with the
                                 revision's job going on to its final DEF
========= ========= ============ ==============================================================

The revision's share
--------------------

The revision adds two jobs to CI. ``make ci-p1`` runs in ci-eco-chains beside
the two ECO chains, the grade's layout and the derivative: synthesis to the
spare stage, the floorplan check (64.45% at the floorplan, 65.19% at the spare
stage), sign-off's early checks on that DEF and the equivalence of the placed
netlist with the revision's RTL. It took about 80 s of wall time in try 2,
ending five minutes before the chains, so it adds nothing to the layout
branch's length. ``make p1-function`` runs sign-off's lock, design, bench,
coverage and mutants on the revision's copy (mutants 167 s) at the end of the
function branch, which ended 11 min 25 s into try 2, against 17 min 42 s for
the layout branch. The derivative's floorplan, whose die the revision keeps,
is built once before the parallel jobs start (``make p1-outline``), so that
no two of them build it at the same time.

Try 1 took 22 min 12 s. By the build folder's dates the two m1 chains were the
longest job: their own checks and failing inputs ran from 16 to 21 minutes
into the pass, after the m1 levels' equivalence. The requirements place in CI
the function checks, the flow through placement with the floorplan check, the
early checks and the equivalence of the placed netlist; the m1 levels' own
checks and their failing inputs are not among them. They move to make signoff,
which already ran the own checks (``make M1_LEVEL=<level> m1-own-checks
test-m1-checks test-check-spares-m1 test-check-port-buffers-m1``). CI still
builds the m1 levels to GDS and runs their early checks and equivalence, and
check-released still holds every released level.

Try 3 adds the revision to check-released, so its CI job goes on from the
spare stage to the final DEF. That job ended at 10 min 27 s, still before the
chains (14 min 3 s); the layout branch's checks after the chains took the rest.
The commits after c2a345c add only run records and the README.
