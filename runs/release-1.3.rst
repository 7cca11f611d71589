release-1.3: the release bars on the m1 levels
==============================================

``signoff run -j 7 --release signoff/<level>.toml`` on trencher_vr_m1 and
trencher_vr_eco_m1, side by side, in the clean clone of signoff-8 brought to
commit db3d0a3 (runs/signoff.csv with the m1 rows; the layouts are those of
signoff-8, since no input of a stage changed). Each took 25 minutes.

::

  SIGNOFF FAIL trencher_vr_m1 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL trencher_vr_eco_m1 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

The release bars allow nothing open, so frozen's layer/li1, which
signoff/pending lists for both levels as a tool row, fails here as it stays
open in an ordinary run::

  FAIL  frozen       11 of 12 items passed
        fail layer/li1: 14 changes: net534 (L1M1_PR new at 1184.73 1238.11), ring_in_valid_late
          (L1M1_PR new at 1319 1989.17), spare_23_low (L1M1_PR gone from 1184.73 1238.79), ...

Every other check passed, the record check among them (19 of 19 figures equal
to runs/signoff.csv on each level). Release 1.3 is commit db3d0a3 all the same:
it holds the five signed-off levels of release 1.2 unchanged and the two m1
levels as SIGNOFF OPEN on that one item, with the project's GDS comparison of
the li1 mask standing in for it (make check-layers-m1, 0 polygons changed on
each level, signoff-8). The released levels were not run with --release again;
they rebuilt byte for byte in signoff-8 (make check-released on all eleven
checksums), so the release runs of 1.0, 1.1 and 1.2 stand.
