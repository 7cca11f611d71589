release-1.5: the release bars on the power revision
===================================================

``signoff run -j 6 --release signoff/trencher_vr_p1.toml --out
build/signoff/release_p1`` in a clean clone of commit 6d809a1 beside the lock
(runs/signoff.csv with the revision's rows from signoff-11), with build/
linked to the cache of signoff-11, whose layouts no later commit changes. It
took 15 min 25 s::

  PASS  lvs          10 of 10 items passed, 520 s
  PASS  drc          3 of 3 items passed, 918 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS trencher_vr_p1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +1.149 ns, hold +0.063 ns, die area 4,470,879 µm², power 85.5 mW,
as recorded. The record check found all 19 figures equal to runs/signoff.csv.
A first release run in the clone of signoff-11, before the rows were
committed, was stopped once the clean clone of 6d809a1 existed.

Decided: release 1.5 is commit 6d809a1. The eight levels of release 1.4.1 were
not run with --release again: they rebuilt byte for byte in signoff-11 (make
check-released on their 21 checksums) and passed sign-off there, so their
release runs stand. The revision's timing model check fails in make signoff by
up to 1.4 ps beyond its bound (signoff-11); that miss stands in
signoff/pending, and the release bars of sign-off do not include it.
