ci-1.3: CI with the m1 levels on a clean clone
==============================================

.ci/run on a clean clone of the repository, with an empty HOME and a bare
environment (``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``),
on an otherwise idle machine. Six tries; the first was stopped and the next
two failed, each fixed before the next. The last is on the last commit that
changes a script; the commits after it change records and documents only.

========= ========= ============ ==============================================================
Try       Commit    Wall time    Result
========= ========= ============ ==============================================================
0         a2e4115   1 min 16 s   stopped: the layer check named the kit's Python by a variable
                                 that CI's bare environment does not set; it now runs python3
1         13a2321   7 min 34 s   failed: no rule for the CI chains, whose rule named the m1
                                 levels before the file that defines them is read
2         afdee89   11 min 56 s  failed: check-layers-m1 in each chain found no GDS of its
                                 start, since the chains build the f1 levels only to their
                                 final DEF
3         b3625a7   15 min 44 s  ci: every check passed
4         4dde07e   22 min 36 s  ci: every check passed, with the release records and README;
                                 every stage ran about 30% slower than in try 3 (the base's
                                 layout 300 s against 229 s), and the grade's layout waited
                                 for both chains
5         fc0eddc   17 min 37 s  ci: every check passed, with the grade's layout built beside
                                 the two chains
========= ========= ============ ==============================================================

In the third to fifth tries the function half (sign-off's function checks on
the RTL, the f1 copies and the m1 copies, test-write-error, test-hold-faults and the
four-state checks) ran beside the layout half. The layout half built the base
and the ECO revision, the grade through placement, and then the two chains of
ECO levels side by side, trencher_vr_f1 then trencher_vr_m1 beside
trencher_vr_eco_f1 then trencher_vr_eco_m1, each with its equivalence proof,
early checks, own checks and failing inputs, before check-released and
check-except; in the fifth the grade's layout ran beside the chains. The fourth
try missed the 20-minute aim by 2 min 36 s on nearly the same work as the
third (the picture of the m1 change had been added), so
the time depends on the machine's speed at the moment by a quarter or more.
The fifth stays within the aim, 2 min 23 s short of it; at
release 1.2, with two levels fewer, CI took 17 min 26 s while two release runs
shared the machine.
