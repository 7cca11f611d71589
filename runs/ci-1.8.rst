ci-1.8: CI with the wide derivative's branch
============================================

.ci/run on clean clones, with an empty HOME and a bare environment (``env -i
PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``), on an idle machine.

========= ========= ============ ==============================================================
Try       Commit    Wall time    Result
========= ========= ============ ==============================================================
1         32a05e1   stopped      ci-w1 failed at once: its floorplan takes trencher_vr's pins
                                 from the base's final DEF, which the layout branch had not
                                 built yet (``No rule to make target
                                 'build/trencher_vr/final/trencher_vr.def'``)
2         bb29846   21 min 34 s  ci: every check passed; ci-w1 beside the ECO chains
3         c9ff93c   18 min 2 s   ci: every check passed; check-released and its failing inputs
                                 in make signoff
========= ========= ============ ==============================================================

The derivative's share
----------------------

``make ci-w1`` runs in ci-eco-chains beside the two ECO chains, the grade, the
area derivative and the power revision, once the base's final DEF exists: the
derivative's copies, synthesis to the spare stage of the chosen floorplan, the
floorplan check and its three failing inputs, sign-off's early checks on the
placed DEF, the equivalence of the placed netlist, sign-off's function checks
(lock, design, bench, coverage, mutants), the port clock check and the warp
rate. Its log gives its start and end.

========= ========== ========== ============ ===================================
Try       ci-w1      ci-w1 end  ECO chains   layout branch end
          start                 end
========= ========== ========== ============ ===================================
2         19:48:30   19:57:47   19:57:58     20:00:27 (start 19:38:53)
3         20:16:21   20:24:30   20:24:30     20:25:51 (start 20:07:49)
========= ========== ========== ============ ===================================

In try 2 the derivative's branch took 9 min 17 s and ended with the chains,
whose end it pushed to 19 minutes into the pass against 14 in ci-1.7, because
its mutant run shares the cores with them. The layout branch's checks after
the chains then took the pass to 21 min 34 s. The checksums of the released
levels and their failing inputs (check-released, test-check-released), which
the requirements do not place in CI, moved to make signoff, which already ran
check-released. Try 3 took 18 min 2 s, the derivative's branch 8 min 9 s.
The commits after c9ff93c add only documents and run records.
