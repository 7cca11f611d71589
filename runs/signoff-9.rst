signoff-9: eight levels from a clean checkout
=============================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` (SIGNOFF_CORES 5) on a clean
clone of commit 4cdf95f beside the lock, with build/ linked to an empty cache
folder. The run rebuilt all eight levels to GDS (11 minutes), ran sign-off on
each with ``--record``, three at a time, then the project's own checks on each
layout, check-except, check-released, the warp rate of each RTL, the hand-off
views of all eight levels and make check-models. It took 107 minutes and ended
with exit 2, on one own check of trencher_vr_a1 (below).

::

  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_a1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a recording run. The rows of the seven
levels of release 1.3.1 came out as committed, and the run added those of
trencher_vr_a1. The m1 levels pass frozen 12 of 12 with their listed li1
contacts, as in release-1.3.1.

Own checks
----------

Every own check of the seven released levels passed: floorplan and pins, clocks
in both modes (16 reports, every clock within the limits), scan shift,
four-state, spares, the m1 layers and port buffers, check-except (four levels)
and check-released (all 18 checksums of releases 1.0 to 1.3). The hand-off
views of all eight levels built, and make check-models passed each in both
modes with 0 faults.

trencher_vr_a1 passed its floorplan check on the routed DEF, clocks, scan
shift, four-state and spares (49 clusters, 1.81%, farthest register 223.8 µm),
and failed the port buffer check on one port::

  FAIL port scan_in[5] buffer input4962 sky130_fd_sc_hd__clkbuf_8 net net4962 loads 1 cap_ff 272.4 slew_ns 0.713, over the limit of 255.9 fF
  FAIL port buffers 110 nets, 1 with more than 255.9 fF (the worst in build/trencher_vr_a1/reports/port_buffers_base.txt)

This is the listed miss of run a1-2, on the same layout: the layout of
trencher_vr_a1 equals that of a1-2 byte for byte (synthesized netlist, placed
DEF, final netlist and final DEF), and runs/release-1.4.sha256 holds its
checksums from this build. Its figures are those of a1-2.

Decided: runs/signoff.csv with the derivative's rows is committed (6a650b1),
and the release run follows (release-1.4).
