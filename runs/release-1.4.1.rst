release-1.4.1: the release bars on the derivative with its repeaters
====================================================================

``signoff run -j 6 --release signoff/trencher_vr_a1.toml`` in a clean clone of
commit ca5a362 beside the lock (runs/signoff.csv with the derivative's rows from
signoff-10), with build/ linked to the cache of signoff-10, whose layouts no
later commit changes. It took 18 minutes, beside CI try 2 of ci-1.6::

  PASS  lvs          10 of 10 items passed, 624 s
  PASS  drc          3 of 3 items passed, 1095 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS trencher_vr_a1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.940 ns, hold +0.079 ns, die area 4,470,879 µm², power
123.6 mW, as recorded. The record check found all 19 figures equal to
runs/signoff.csv.

Decided: release 1.4.1 is commit ca5a362. The seven levels of release 1.3.1
were not run with --release again: they rebuilt byte for byte in signoff-10
(make check-released on their 18 checksums) and passed sign-off there, so
their release runs stand.
