ci-1.5: CI with the area derivative beside the ECO chains
=========================================================

.ci/run on clean clones, with an empty HOME and a bare environment (``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``). In try 1 only two short
layout jobs of four threads (placed timing and a global route of
trencher_vr_a1, in the cache) shared the machine, for about two minutes near
the start; try 2 ran on an idle machine, on the release commit, whose scripts
are those of the last commit that changes a script (bd9e532: check-released
holds the derivative, and ci-a1 builds it on to its final DEF).

========= ========= ============ ==============================================================
Try       Commit    Wall time    Result
========= ========= ============ ==============================================================
1         60d452c   31 min 0 s   ci: every check passed
2         6a650b1   18 min 35 s  ci: every check passed; check-released on 21 checksums
========= ========= ============ ==============================================================

What this commit adds to CI against ci-1.4:

- make ci-a1, beside the two chains and the grade's layout: the derivative's
  synthesis, floorplan, placement and spare stage, the floorplan check on the
  spare stage's DEF, sign-off's early checks on it (constrained, exceptions, sdc
  and placement pass; SIGNOFF PARTIAL, as an early run must), the equivalence
  of the placed netlist with the m1-patched RTL, and the floorplan check's two
  failing inputs (FAIL pins/order_north, FAIL notch/base). It ran from 10 min
  13 s to 11 min 59 s after the start.
- make check-except on the m1 levels with the contacts derived from the DEFs,
  and make test-check-except on all four ECO levels with the unreported-contact
  case.

Where the time went, from the stage logs: the function half and the base's
layout to its final DEF took the first 10 min 13 s (the base's clock tree stage
alone 5 min 8 s), the two chains 16 min 12 s and 19 min 12 s after that, and
check-released, check-except and their tests the last 1 min 35 s. In each chain
the m1 level's own checks and their failing inputs took 7 to 8 minutes, after
its equivalence proof (2 min 23 s in the trencher_vr_m1 chain). At
ci-1.4 the whole run took 16 min 56 s with the same chains, so this pass was
slower by more than the derivative's two minutes beside them.

In try 2 the base's layout was done 5 min 45 s after the start and the
function half beside it at 7 min 51 s; ci-a1 ran from 5 min 45 s to 7 min 46 s
(to the derivative's final DEF),
and the chains ended 11 min 44 s and 11 min 31 s after they began; the whole
run took 18 min 35 s, within the 20-minute aim. The two tries did nearly the
same work (try 2 adds the derivative's route and its three checksums), so the machine's speed between passes
again moved the time by more than half. No check was moved to make signoff:
the m1 levels' own checks and their failing inputs are the only regular run of
the check scripts that this release changes (the floorplan and port buffer
checks) on the released layouts.
