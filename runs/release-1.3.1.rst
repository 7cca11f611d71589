release-1.3.1: the li1 contacts as listed frozen exceptions
===========================================================

The failure of frozen's layer/li1 on the m1 levels names nets, as the
[frozen] table's ``except`` takes them. Each m1 configuration now lists, after
spare_23_dff, exactly the nets whose li1-to-met1 contacts the patch adds,
moves or removes: 14 on trencher_vr_m1 and 13 on trencher_vr_eco_m1, with the
reason that they are contacts on existing li1 pin shapes with the li1 mask
unchanged. ``make check-except`` derives the same names from the start and
final DEF (contacts new or gone by place) and requires each to be named in
the patch stage's report or to lie on a used spare's pin.

Layouts first: ``sha256sum -c runs/release-1.3.sha256`` passed on the five
files of release 1.3. Then ``signoff run signoff/<level>.toml --only frozen
--out build/signoff/frozen21_<level>`` with sign-off 1.6d, 77 and 79 s.

Frozen item, before (run m1-3)::

  OPEN  frozen       11 of 12 items passed, 74 s
        fail layer/li1: 14 changes: net534 (L1M1_PR new at 1184.73 1238.11), ring_in_valid_late
          (L1M1_PR new at 1319 1989.17), spare_23_low (L1M1_PR gone from 1184.73 1238.79), ...

After, trencher_vr_m1::

  PASS  frozen       12 of 12 items passed, 79 s
          note: clock_tree: frozen.except allows 1 changes
          note: layer/li1: frozen.except allows 14 changes

After, trencher_vr_eco_m1::

  PASS  frozen       12 of 12 items passed, 77 s
          note: clock_tree: frozen.except allows 1 changes
          note: layer/li1: frozen.except allows 13 changes

Sign-off then noted that nothing failed under the two pending rows, which
leave ``signoff/pending``.

Release runs
------------

``signoff run -j 4 --release signoff/<level>.toml`` on both m1 levels side by
side, in a clean clone of commit ff7082d beside the lock, with build/ linked
to the cache of the layouts checked above. They took 38 and 39 minutes::

  SIGNOFF PASS trencher_vr_m1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS trencher_vr_eco_m1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 19 of 19 on each, against runs/signoff.csv. Setup
slack +0.906 and +0.462 ns, hold +0.107 and +0.106 ns, as in signoff-8.

Decided: release 1.3.1 is commit ff7082d. All seven levels are signed off.
``make check-layers-m1`` stays as the check of the li1 mask itself (0
polygons changed on li1, signoff-8).
