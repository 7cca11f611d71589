signoff-8: seven levels from a clean checkout
=============================================

``make THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record signoff`` on a clean
clone of commit 54c25af, with build/ linked to an empty cache folder. The run
rebuilt all seven levels to GDS, ran sign-off on each with ``--record``, three
at a time, then the project's own checks on each layout, check-except,
check-released, the warp rate of each RTL, the hand-off views of all seven
levels and make check-models. It ended with exit 0 after 102 minutes.

::

  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN trencher_vr_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN trencher_vr_eco_m1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a recording run. The rows of the five
levels of release 1.2 came out as committed, and the run added those of the
two m1 levels. The m1 levels are not signed off: frozen is open on the one
item that signoff/pending lists for them as a tool row::

  OPEN  frozen       11 of 12 items passed
        fail layer/li1: 14 changes: net534 (L1M1_PR new at 1184.73 1238.11), ring_in_valid_late
          (L1M1_PR new at 1319 1989.17), spare_23_low (L1M1_PR gone from 1184.73 1238.79),
          u_ring_node._1410_ (L1M1_PR new at 1197.5 1238.45), u_ring_node.address[5]
          (L1M1_PR new at 1187.27 1239.81) and 9 more
        note: clock_tree: frozen.except allows 1 changes

(13 changes on trencher_vr_eco_m1.) Each is a contact from a patched net's new
met1 branch to a cell pin on li1, or the removal of one from a spare's tie
net. The project's layer check on the same GDS (below) finds the li1 mask
unchanged. The other eleven items pass: ports, pins, pin_order, outline,
clock_tree (spare_23_dff the one new sink), base_layers, and the layers via3,
met4, via4 and met5.

m1 levels
---------

================================== ====================== ======================
Figure                             trencher_vr_m1         trencher_vr_eco_m1
================================== ====================== ======================
setup func, ss / tt / ff (ns)      +0.906 / +4.711        +0.462 / +2.917
                                   / +5.395               / +3.929
setup shift, ss / tt / ff (ns)     +4.081 / +10.763       +4.082 / +10.762
                                   / +11.584              / +11.583
setup shift at ss of the f1 start  +3.323                 +3.215
hold func, ss / tt / ff (ns)       +0.325 / +0.163        +0.325 / +0.163
                                   / +0.107               / +0.106
hold shift, ss / tt / ff (ns)      +0.325 / +0.163        +0.325 / +0.163
                                   / +0.107               / +0.106
clock skew, sign-off (ns)          0.518 (start 0.518)    0.517 (start 0.518)
insertion, mean (ns)               2.793 (start 2.793)    2.795 (start 2.794)
port registers from the mean (ns)  0.173                  0.174
cells added/removed/moved/resized  0 / 0 / 0 / 0          0 / 0 / 0 / 0
nets rerouted (branches added)     24                     24
equiv, rtl                         pass (9,043 registers) pass (9,043 registers)
drc, lvs, antenna, routing         pass                   pass
power, workload (mW)               123.5                  123.6
static IR drop                     0.063%                 0.063%
throughput while fed               2.000000 (whole run    same RTL and bench
                                   1.999742)
coverage, lines / branches         99.7% / 99.4%          same RTL and bench
mutants, all / control             29 of 30 / 19 of 20    same RTL and bench
================================== ====================== ======================

The project's own checks on each m1 layout, from the same run:

============================================ ====================== ======================
Check                                        trencher_vr_m1         trencher_vr_eco_m1
============================================ ====================== ======================
pins, outline, macros against the start      all as the start       all as the start
clk insertion max at ss, skew at ss (start)  2.888 (2.888),         2.888 (2.888),
                                             0.454 (0.455)          0.454 (0.454)
ring_clk insertion max at ss, skew at ss     2.266 (2.265),         2.266 (2.265),
                                             0.155 (0.159)          0.160 (0.159)
clock sinks, clk / ring_clk                  8,240 / 821            8,240 / 821
                                             (start + 0 / + 1)      (start + 0 / + 1)
scan shift                                   8 chains pass, 52      8 chains pass, 51
                                             spares passed over     spares passed over
four-state after reset (RTL, netlist)        pass, pass             pass, pass
held layers li1, via3, met4, via4, met5      0 polygons changed     0 polygons changed
changed mcon, met1, via, met2, via2, met3    23, 271, 40, 250, 61,  35, 276, 42, 255, 58,
(polygons)                                   123                    298
ring_in_valid port buffer at ss              40.5 fF, 0.319 ns      40.5 fF, 0.319 ns
                                             (start 118.1 fF,       (start 127.9 fF,
                                             0.900 ns)              0.973 ns)
spares used, spare flops left                9, 52                  9, 51
farthest register from an unused flop,       337.8 µm, 316.2 µm     337.8 µm, 316.2 µm
from an unused cluster
except list against the patch report         1 name, matches        1 name, matches
warp rate (m1 bench)                         1.0000 in every band   same RTL and bench
hand-off models (check-models)               pass, 0 faults         pass, 0 faults
============================================ ====================== ======================

Pictures from this run: runs/signoff-8-m1.png, the whole trencher_vr_m1 layout
on met1 to met5, and runs/signoff-8-m1-changes.png, the shapes of every layer
of trencher_vr_m1 that differ from trencher_vr_f1 (make m1-changes-picture), in
the window from (1,175, 1,150) to (1,405, 1,260) µm beside cluster 23. The split
of ring_in_valid's port net near (1,318, 1,990) µm lies outside that window.

Released levels
---------------

check-released passed on all eleven checksums: release 1.0's of the two 78 MHz
revisions, release 1.1's of the grade and release 1.2's of the two f1 levels.
check-except passed on the four ECO levels. The checksums of the m1 levels'
synthesized netlist, final netlists and final DEFs from this run are in
runs/release-1.3.sha256; the build of the working copy with eight threads gave
the same five files. check-released does not read that file yet.
