release-1.4: the release bars on the area derivative
====================================================

``signoff run -j 6 --release signoff/trencher_vr_a1.toml`` in a clean clone of
commit 6a650b1 beside the lock (runs/signoff.csv with the derivative's rows from
signoff-9), with build/ linked to the cache of signoff-9, whose layouts no
later commit changes. It took 16 minutes, beside the last own checks of
signoff-9::

  PASS  drc          3 of 3 items passed, 985 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS trencher_vr_a1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +1.043 ns, hold +0.076 ns, die area 4,470,879 µm², power
123.54 mW, as recorded. The record check found all 19 figures equal to
runs/signoff.csv.

Decided: release 1.4 is commit 6a650b1. The seven levels of release 1.3.1 were
not run with --release again: they rebuilt byte for byte in signoff-9 (make
check-released on all 21 checksums) and passed sign-off there, so their release
runs stand.
