release-1.5.1: the release bars on the power revision with its model check closed
=================================================================================

``signoff run -j 6 --release signoff/trencher_vr_p1.toml --out
build/signoff/release_p1`` in a clean clone of commit a59273c beside the locked
files, with build/ linked to the cache of run signoff-12, whose layouts no
later commit changes. It took 23 min 2 s while other runs shared the machine::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  lvs          10 of 10 items passed, 793 s
  PASS  mutants      2 of 2 items passed, 975 s
  PASS  drc          3 of 3 items passed, 1372 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS trencher_vr_p1: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of release 1.5: setup slack +1.149 ns at ss, hold
+0.063 ns, die area 4,470,879 µm², power 85.5 mW, 34,011 synthesized cells,
and the record check found all 19 figures equal to runs/signoff.csv, which
signoff-12 left unchanged.

Decided: release 1.5.1 is commit a59273c. It carries release 1.5's layouts
byte for byte (make check-released on 24 checksums in signoff-12), the
revision's timing model check passing under the late allowance that run p1-3
derives, and its SRAM port clock check. The eight other levels were not run
with --release again: their layouts are those of release 1.4.1 byte for byte
and passed sign-off in signoff-12, so their release runs stand. All nine
levels are signed off in full, and signoff/pending is empty and removed.
