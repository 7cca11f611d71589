a1-3: repeaters on the derivative's long scan inputs
====================================================

The port buffer miss of run a1-2, first attempt. Commit a339934, four threads,
in the working build: the spare stage, ``make a1-global-route``, ``make a1``,
``make a1-own-checks`` and ``make LEVEL=trencher_vr_a1 test-own-checks-a1``.

Reading of a1-2's layout
------------------------

In the final database of a1-2 (release 1.4) the port buffer of scan_in[5], a
clkbuf_8 at (68.3, 2,106.6) µm, drives one load: a buf_12 at (69.5, 814.6) µm
that the route stage's repair put on the net, on the way to chain 5's first
flop. The routed net is 1,405 µm long and carries 272.4 fF, about 0.19 fF/µm.
scan_in[6] (1,368 µm, 256.2 fF, within 0.5 fF of the limit) and scan_in[2]
(1,268 µm, 221.3 fF) run the same way down the west edge. The place stage's
repair had sized the buffers up to clkbuf_8 and had nothing else to fix: no
slew or capacitance limit is broken, and the flow sets no wire length limit.
The limit of the own check is trencher_vr's worst port buffer, 255.9 fF.

Change
------

The derivative's spare stage (trencher_vr_a1/spares.tcl) gives every input
port buffer whose farthest load lies more than A1_REPEATER_SPAN (1,000 µm,
trencher_vr_a1/settings.mk) from it a repeater of PORT_BUFFER_CELL (buf_4)
half way to that load, or at the nearest share of the way that covers no
macro; the stage's legalisation places it. The released levels and their
scripts are unchanged.

================ ========== ================ ===================== =======================
Port             Net        Span (placed)    Repeater at (µm)      Port buffer load, after
================ ========== ================ ===================== =======================
scan_in[2]       net4959    1,228.3 µm       (58.2, 1,498.7)       106.2 fF
scan_in[5]       net4962    1,295.2 µm       (64.2, 1,459.3)       109.2 fF
scan_in[6]       net4963    1,302.5 µm       (62.3, 1,456.6)       130.2 fF
================ ========== ================ ===================== =======================

Results
-------

Spare stage: 49 clusters, 784 cells, as before. Global route of
``make a1-global-route``: 6 tracks over the adjusted capacity on 6 gcell
edges, 0 edges short of tracks (run a1-1's final floorplan: 1 track); setup
+0.166 ns and hold +0.227 ns at ss, hold +0.060 ns at ff, on the global routes
before the route stage's repair. The route stage's first global route ends at
the same 6 tracks, with free tracks on each edge, and the detailed route ends
with 0 violations and 0 antenna violations, so no ECO on the routed database
was needed. The flow's final timing (func): setup +0.912, +4.938 and
+5.440 ns, hold +0.222, +0.113 and +0.072 ns at ss, tt and ff.

================== ======= ==============================================================
Own check          Result  Figures
================== ======= ==============================================================
floorplan, routed  pass    65.03% over the L at the floorplan, 65.78% on the spare
                           stage's DEF, 66.56% routed, filler and decap left out
clocks             pass    clk 2.245 to 2.746 ns, skew 0.501 ns at ss; ring_clk skew
                           0.147 ns; worst port register 0.225 ns from the mean; the
                           same in shift
scan shift         pass    eight chains
four-state         pass    RTL and netlist
spares             pass    49 clusters, 784 cells, 1.82% of 43,029 placed cells,
                           farthest register 223.8 µm (limit 250)
port buffers       pass    110 nets, none over 255.9 fF; the worst is scan_in[1] at
                           163.5 fF (954 µm placed span, below A1_REPEATER_SPAN)
================== ======= ==============================================================

The failing inputs fail as they must (test-own-checks-a1: a dropped cluster,
and a port buffer limit of 20 fF).

Run a1-2 gave 66.17% as the utilization of the spare stage. The floorplan
check reports 65.78% on that stage's DEF, here and in a CI build of 420b1eb
(release 1.4's layout); where the 66.17% came from was not found, and the
documents now give 65.78%.

Run a1-2 also gave a skew of 0.401 ns as sign-off's. Sign-off's clocks check
of signoff-10 gives no skew figure (it gives the port register spread, the mean
arrivals and the clock slew), and the README now gives the own check's skew.

Clock skew at ss (own check) grew from 0.455 ns to 0.501 ns. The likely cause,
not traced further, is the legalisation around the three repeaters, which
shifts cells and with them the tree's clusters. It stays under the 0.6 ns
limit.

Decided: the layout goes to make signoff with --record (run signoff-10), and
on to a release run.
