m1-3: the tool rows tried again
===============================

``signoff run signoff/<level>.toml --only frozen --out build/signoff/frozen_<level>``
on trencher_vr_m1 and trencher_vr_eco_m1 with sign-off 1.6d, on the layouts of
commit 05be725 (the same files as signoff-8: ``sha256sum -c
runs/release-1.3.sha256`` passed on the five files first). Each took 75 s.

::

  OPEN  frozen       11 of 12 items passed, 74 s
        fail layer/li1: 14 changes: net534 (L1M1_PR new at 1184.73 1238.11), ring_in_valid_late
          (L1M1_PR new at 1319 1989.17), spare_23_low (L1M1_PR gone from 1184.73 1238.79), ...
  SIGNOFF PARTIAL trencher_vr_m1 (not signed off): 0 passed; open: frozen; ...

  OPEN  frozen       11 of 12 items passed, 74 s
        fail layer/li1: 13 changes: net534 (L1M1_PR new at 1184.73 1238.11), ring_in_valid_late
          (L1M1_PR new at 1319 1989.17), spare_23_low (L1M1_PR gone from 1184.73 1238.79), ...
  SIGNOFF PARTIAL trencher_vr_eco_m1 (not signed off): 0 passed; open: frozen; ...

The result is that of signoff-8: the same counts and the same first changes.
The other eleven items pass.

Why no patch from the spares can pass the item
----------------------------------------------

The final DEF of trencher_vr_f1 gives none of the nine output pins that
the patch uses a net: spare_23_mux2/X, spare_23_dff/Q, spare_23_nand3/Y,
spare_23_nand2/Y, spare_23_inv_a/Y, spare_23_nor2/Y, spare_23_aoi21/Y,
spare_23_inv_b/Y and spare_36_buf4/X. The final DEF of trencher_vr_m1 gives
each of them a net. In sky130_fd_sc_hd these pins lie on li1, and met1
reaches them only through a new li1-to-met1 contact (L1M1_PR). So every
patch that uses a spare's output adds contacts that the check counts as li1
changes, while the li1 mask stays as it was (make check-layers-m1, 0 polygons
changed, run m1-1 and signoff-8). The rows in signoff/pending stay open as
tool rows, with this reason added.

Decided: the li1 item stays pending as a tool row on both m1 levels; no
layout change follows.
