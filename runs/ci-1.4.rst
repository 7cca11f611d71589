ci-1.4: CI with the m1 levels held to release 1.3
=================================================

.ci/run on a clean clone of commit 45fd6e5, with an empty HOME and a bare
environment (``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent``),
on an otherwise idle machine. One try.

========= ========= ============ ==============================================================
Try       Commit    Wall time    Result
========= ========= ============ ==============================================================
1         45fd6e5   16 min 56 s  ci: every check passed
========= ========= ============ ==============================================================

What this commit adds to CI against ci-1.3:

- make check-released reads runs/release-1.3.sha256 too. All sixteen files
  matched, the five of the m1 levels among them::

    build/m1/synth.v: OK
    build/trencher_vr_m1/final/trencher_vr_m1.v: OK
    build/trencher_vr_m1/final/trencher_vr_m1.def: OK
    build/trencher_vr_eco_m1/final/trencher_vr_eco_m1.v: OK
    build/trencher_vr_eco_m1/final/trencher_vr_eco_m1.def: OK

- make test-check-released changes the second checksum of each of the four
  files, and each copy fails on that file alone (four FAILED lines, among them
  ``build/trencher_vr_m1/final/trencher_vr_m1.v: FAILED``).
- Each m1 chain runs sign-off's early checks on its level's patch.def
  (make m1-early): constrained, exceptions, sdc and placement pass on both
  levels, with lock not applicable in the clone, and each ends SIGNOFF PARTIAL,
  as an early run must.

The time stays within the 20-minute aim, 3 min 4 s short of it, and 41 s
below try 5 of ci-1.3, which did less; the machine's speed varies between
passes by a quarter or more (ci-1.3).
