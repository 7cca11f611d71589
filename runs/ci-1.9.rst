ci-1.9: CI with the mend
========================

.ci/run on clean clones of main, with an empty HOME and a bare environment
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``). No other run
shared the machine on the second try, and the first shared it with no more than
reading work.

========= ========= ============ ==============================================================
Try       Commit    Wall time    Result
========= ========= ============ ==============================================================
1         cbbf329   21 min 36 s  failed in ci-w1 alone: the wide derivative's floorplan check
                                 took chains 1 and 4, which end on skip engine flops that feed
                                 a synthesized inverter and a flop, for chains that end on a
                                 synchroniser's first stage (``FAIL scan/chain4 1713 flops on
                                 clk ends on u_skip_engine.issue_pair[6]$_DFF_PN0_, which feeds
                                 one data pin alone``)
2         febfff0   21 min 53 s  ci: every check passed
3         eb61d41   18 min 37 s  ci: every check passed, with the wide derivative's fourth
                                 failing floorplan input
========= ========= ============ ==============================================================

The check now looks through buffers and inverters behind a chain's last flop,
as the stitcher's rule already treats a flop with a second functional load.
The run added to ci-1.8's work the mend's five bench runs on four copies and on
the RTL as released (make mend-tests, test-mend-tests, about 25 s), the
reset-cut check on six netlists and its two failing inputs, each of which
synthesizes a copy (make reset-cut, reset-cut-levels, test-reset-cut,
test-reset-cut-free, about 40 s), and the base level's copy of the RTL and
bench. The wide derivative's branch took 7 min 26 s beside the ECO chains
(ci-w1: start 07:24:33, end 07:31:59). The second pass lay 1 min 53 s over the
20-minute aim and the third 1 min 23 s under it, with no other run on the
machine in either; nothing was moved out of CI for them.

The passing clone's build, at CI's thread count of 4, gave the signed-off
files byte for byte: the synthesized netlists of trencher_vr, trencher_vr_90,
the f1 and m1 copies, trencher_vr_a1 and trencher_vr_p1, and the final DEFs of
trencher_vr, trencher_vr_eco and the four f1 and m1 levels (sha256 against the
build of signoff-13 and signoff-14). CI does not build the final DEFs of
trencher_vr_90, trencher_vr_a1 and trencher_vr_p1, so those were not compared.
