signoff-7: five levels from a clean checkout
============================================

``make THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record signoff`` on a clean
clone of commit 676aa73, with build/ linked to an empty cache folder. The run
rebuilt all five levels to GDS (about 10 minutes), ran sign-off on each with
``--record``, three at a time, then the project's own checks on each layout,
check-released, the warp rate of each RTL, the hand-off views of all five
levels and make check-models. It ended with exit 0 after 65 minutes.

::

  SIGNOFF PASS trencher_vr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_f1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a recording run: it wrote each level's
figures to runs/signoff.csv. The rows of the three released levels came out as
committed, and the run added those of the two f1 levels.

f1 levels
---------

::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 11 changes
        note: clock_tree: frozen.except allows 56 changes
  equiv registers 9042 of 9042 registers' next states proved equal to the synthesised netlist
  goals eco_changed_cells_share 0.022244 (at most 0.04)

================================== ====================== ======================
Figure                             trencher_vr_f1         trencher_vr_eco_f1
================================== ====================== ======================
setup func, ss / tt / ff (ns)      +0.907 / +4.711        +0.462 / +2.917
                                   / +5.395               / +3.929
setup shift, ss / tt / ff (ns)     +3.323 / +10.594       +3.215 / +10.534
                                   / +11.584              / +11.583
hold, ss / tt / ff (both modes)    +0.325 / +0.163        +0.326 / +0.163
                                   / +0.107               / +0.106
clock skew, sign-off (ns)          0.518 (start 0.518)    0.518 (start 0.518)
insertion, mean (ns)               2.793 (start 2.793)    2.794 (start 2.794)
port registers from the mean (ns)  0.172                  0.174
cells added / removed              930 / 11               914 / 11
cells moved / resized              0 / 0                  0 / 0
changed share (limit 4%)           2.22%                  2.18%
placed cells                       42,730                 42,864
power, workload (mW)               123.5                  123.6
static IR drop                     0.063%                 0.063%
coverage, lines / branches         99.7% / 99.4%          same RTL and bench
mutants, all / control             29 of 30 / 19 of 20    same RTL and bench
================================== ====================== ======================

The project's own checks on each f1 layout, from the same run:

============================================ ====================== ======================
Check                                        trencher_vr_f1         trencher_vr_eco_f1
============================================ ====================== ======================
pins, outline, macros against the start      259 pins, 9 macros,    259 pins, 9 macros,
                                             all as the start       all as the start
utilization over the L, placed / routed      46.05% / 46.05%        46.07% / 46.08%
clk insertion max at ss, skew at ss (start)  2.888 (2.888),         2.888 (2.888),
                                             0.455 (0.455)          0.454 (0.455)
ring_clk insertion max at ss, skew at ss     2.265 (2.256),         2.265 (2.256),
                                             0.159 (0.162)          0.159 (0.162)
clock sinks, clk / ring_clk                  8,240 / 820            8,240 / 820
                                             (start + 2 / + 1)      (start + 2 / + 1)
scan shift                                   8 chains pass, 53      8 chains pass, 52
                                             spares passed over     spares passed over
spare clusters / cells / area                53 / 848 / 6,300 µm²   52 / 832 / 6,181 µm²
farthest register from a spare cell          223.3 µm               223.3 µm
tie nets on met1 alone                       33 of 53               32 of 52
warp rate (patched bench)                    1.0000 in every band   same RTL
============================================ ====================== ======================

The utilization placed is that of the patched placement (repair.def), routed
that of the final DEF, with filler and decap left out. Clock figures compare
with the start's layout in both modes and must agree within 10 ps for every
clock; the three new sinks move ring_clk's insertion by 9 ps at ss, within
that. The spare figures differ between the two levels because the ECO
revision's start has its own placement beside the moved port buffers.

Released levels
---------------

check-released passed on all eight files (release 1.0's checksums of the two
78 MHz revisions, release 1.1's of the grade). The own checks of the grade
now report its placed utilization from a named run:

::

  PASS utilization/placed 45.57% in place.def, filler and decap left out
  PASS utilization/placed 46.10% in trencher_vr_90.def, filler and decap left out

The README's earlier 45.59% came from a working copy and is replaced by this
figure. The base reads 45.47% placed and 45.91% routed, the ECO revision
45.94% routed.

Not checked in this run: the tie nets' layers are reported by check-spares
without a limit, and 20 of 53 (20 of 52) climb above met1.
