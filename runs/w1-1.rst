w1-1: the wide derivative from synthesis to placement, two floorplans
======================================================================

The first layouts of trencher_vr_w1, on the derivative's RTL of commit
0b58c02 (``make w1-source``), with the flow of commits 4b30113 to ce50279 in
the working build at four threads. Each candidate ran ``make
W1_CANDIDATE=<name> w1-place w1-timing w1-check-floorplan w1-judge
w1-picture``, which takes synthesis, floorplan, scan, grid, placement with
stitching and the spare stage into ``build/trencher_vr_w1/<name>/``. A
candidate takes about a minute to the spare stage and half a minute for the
judge.

Synthesis
---------

52,896 cells, 12,733 of them registers, 3,035,569 µm² with the nine SRAMs.
The synthesized netlists of all candidate folders are equal byte for byte.
Against the estimates of the specification:

============== ============ =============
Unit           Estimate     Synthesized
============== ============ =============
slice_loader   11,000       10,681
skip_engine    24,000       23,768
resampler      3,000        3,984
classifier     1,200        1,174
compositor     2,600        2,393
line_buffer    1,700        1,578
warp           3,800        3,103
frame_writer   3,500        3,313
ring_node      2,900        2,814
top, resets    100          88
total          about 55,000 52,896
============== ============ =============

The resampler is 33% over its estimate; it reads a slot's 1,024 occupancy
bits for each lane sample, and that selection is wider than the estimate
allowed. Every other unit lies within 20%. With 52,896 cells the fixed outline
is filled to 63.93% at the floorplan, not the planned 66%.

Floorplans
----------

Both candidates keep trencher_vr's die (2,813.36 x 2,148.80 µm), notch and
pin coordinates, taken from its final DEF, and place the voxel banks side by
side under the north strip (write faces north to the loader) with a 60 µm
channel at the west core edge and 250 µm between the two west columns. The
column under the notch stands 130 µm east of the notch's core edge, so the
m_axi pins lie in the strip west of it.

- **columns**: the six line SRAMs fill three rows of the two west columns, a
  slot to each row, even west and odd east, mirrored so that every port-0
  control face looks into the middle channel, where the compositor goes. The
  table stands under the notch by its inner corner, with the field of the
  lanes, the warp and the frame writer south of it.
- **spread**: a slot to each column, even north and odd south, with the read
  channel running across all three; the table takes the third row of the east
  column, and the field west of it, under the banks, holds the occupancy
  store, the skip engine and the resampler.

=============================== ========= ========= ========= =========
Channel (µm, as set)            columns   columns   spread    spread
                                run 1     run 2     run 1     run 2
=============================== ========= ========= ========= =========
south of the first row          60        60        60        60
read channel                    110       70        110       70
above the second row            80        60        80        120
below the voxel banks           110       212       110       110
north strip (the rest)          101.6     60.2      122.3     122.3
table                           notch     notch     column    against
                                                              the notch
=============================== ========= ========= ========= =========

The SRAM tops snap down to their 6.9 µm grid, so a channel can come out up to
6.9 µm off its setting (the south channel is 56.4 µm). Every channel passes
the 52 µm of the floorplan check.

Figures at placement
--------------------

The reach is the Manhattan distance from the centre of the compositor's cells
to the farthest flip-flop that drives a line SRAM's din0. The blend loop is
the worst setup slack at ss into those flip-flops, and the search the worst
setup slack at ss of the paths that start and end in the skip engine, on the
placement's wire estimate with ideal clocks. Overflow is the router's count of
tracks over the capacity at the end of a global route of the spare stage's
database, at the flow's layer shares (adjusted) and at none (full), with the
gcells that its report lists.

=================================== ============ ============ =========== ===========
Figure                              columns      columns      spread      spread
                                    run 1        run 2        run 1       run 2
=================================== ============ ============ =========== ===========
reach, compositor to din0 flop      1,501.0 µm   1,316.9 µm   1,739.8 µm  1,758.3 µm
blend loop at ss                    -0.396 ns    -1.614 ns    -0.704 ns   +0.115 ns
skip engine search at ss            -0.156 ns    -1.909 ns    -0.788 ns   +0.257 ns
worst setup at ss (func)            -0.396 ns    -1.909 ns    -0.788 ns   +0.056 ns
overflow, adjusted capacity         105,125      102,367      7,047       1,279
                                    (20,000+     (20,000+     (3,921      (738
                                    gcells)      gcells)      gcells)     gcells)
overflow, full capacity             52,460       58,735       1           1
=================================== ============ ============ =========== ===========

The router's report stops at 20,000 gcells, so the columns counts are lower
bounds. Shift setup at ss is met in every run (+3.504 ns in columns run 1,
+3.265 ns in spread run 2), and hold at ss too.

Pictures: the placed cells by unit (trencher_vr_w1/unit_map.py; loader red,
skip engine orange, resampler yellow, classifier green, compositor teal, line
buffer blue, warp violet, frame writer magenta, ring node white, spares grey)
and the congestion map of the adjusted global route: runs/w1-1-columns.png and
runs/w1-1-columns-congestion.png (columns run 1), runs/w1-1-spread.png and
runs/w1-1-spread-congestion.png (spread run 2), and
runs/w1-1-spread-first-congestion.png (spread run 1). The routing-layer
picture of scripts/layout_picture.py shows at placement only the grid and the
SRAMs, so the cells are drawn by unit instead.

Reading
-------

In columns the skip engine, the largest unit (23,768 cells), lies in the
250 µm middle channel from the bank row to the south edge (x 785 to 1,156 µm,
y 190 to 1,637 µm for the middle 80% of its cells), beside the loader along
the north strip. It takes the occupancy bits from the loader in the north and
the opaque updates from the compositor in the south, and the lines leave it no
field between the two. Every channel that crosses the middle channel is over
capacity, up to 681% of what detailed routing can fill at its tightest gcell,
on the west face of u_line1_odd. Run 2 (``make W1_CANDIDATE=columns
W1_CANDIDATE_BUILD=build/trencher_vr_w1/columns_wide W1_READ_CHANNEL=70
W1_SECOND_CHANNEL=60 W1_THIRD_CHANNEL=212 ...``) widened the channel under the
banks to 212 µm at the cost of the others; the loader's occupancy store took it, and
the skip engine stayed in the middle channel. The columns arrangement is
therefore dropped: no setting of its rows gives the skip engine a field
between its two sources.

In spread run 1 the overflow lay in the 80 µm channel under the table and in
the middle channel beside the skip engine's field, where the lanes' wires run
east to the classifier and the compositor, while the read channel carried
little away from the strip. The table is 203 µm narrower than a column, and
standing in the middle of the column it split the field. Run 2 moved the
table against the notch (60 µm channel) and gave 40 µm of the read channel to
the channel under the table. The tightest gcell then lies in the read channel
under u_line1_even, where the compositor's cells gather (140% of what detailed
routing can fill), and the skip engine's field carries most of the rest.

Choice
------

spread run 2 is the floorplan of the derivative, and W1_CANDIDATE now
defaults to it. It is the only candidate that routes within the full capacity (1 track on one
gcell edge, against 52,460), its adjusted overflow is 1.2% of that of columns,
and it meets setup at ss at placement. Its reach is the longer: the write data
runs from the compositor over the three columns, 1,758.3 µm to u_line0_odd's
din0 flip-flops at the west end of the south channel, against 1,501.0 µm in
columns. The blend loop still meets at placement with +0.115 ns.

Some report lines of spread run 2::

  blend_slack_ns 0.115 from u_compositor.recent_data[59]$_DFF_P_/Q to u_line_buffer.line_din0[189]$_DFF_P_/D
  skip_search_slack_ns 0.257 from u_skip_engine.next_slot[1]$_DFFE_PN0P_/Q to u_skip_engine.staged_lane0[499]$_DFF_P_/D
  farthest_din0_flop_um 1758.3 u_line_buffer.line_din0\[63\]$_DFF_P_ at 457.0 58.5
  global_route_overflow_tracks 1279
  PASS utilization/floorplan 63.93% of 4934562 um2 (cells, taps and macros of the scan netlist), at most 67.0%
  PASS channels/u_class.u_sram north 107.9, south 120.0, east 59.8, west 1316.1

Checks at placement
-------------------

================================ ===================================================
Check                            spread run 2
================================ ===================================================
floorplan check (both masters)   101 pass, 0 fail; the same on columns run 1
its failing inputs               the table on the 2 KB master, two swapped north pins
                                 and a turned table each fail their item
scan                             12,733 scan flops, 117 clock gates on scan_en; chains
                                 0 to 6 of 1,701 and 1,702 flops on clk, 825 on ring_clk
spares                           55 clusters, 880 cells (1.46%), farthest register
                                 240.0 µm from a cluster
port repeaters                   scan_in[1], [5], [6] and [7], 1,247 to 1,274 µm to
                                 their chains
utilization                      63.93% at the floorplan, 64.74% placed
================================ ===================================================

The a1 spare stage failed on columns: the straight line from scan_in[1]'s
buffer to its chain crosses a macro at every share. The derivative's copy
(trencher_vr_w1/spares.tcl) also tries the two L-shaped routes of the same
length, and places the repeater at (62.3, 1,524.6) µm in spread.

Tree stage of spread run 2
--------------------------

``make W1_CANDIDATE=spread w1-cts w1-global-route``: trencher_vr_p1's tree
with the gates on hubs of their own, 29 hubs, 45 branches, 112 taps, 193 gate
buffers and 2,034 leaves. The latest register lies at 3.427 ns at ss on the
placement's wires, against the 3.35 ns at which the tree is judged before
routing: it misses by 0.077 ns (3.425 ns before the balancing pads). At ss,
one clock pin in four:

=================== ======= ======== ======== ========
Sinks of clk        Sampled Earliest Median   Latest
=================== ======= ======== ======== ========
ungated             842     3.010 ns 3.163 ns 3.331 ns
gated               2,139   2.995 ns 3.199 ns 3.428 ns
gated, skip engine  539     3.044 ns 3.266 ns 3.428 ns
=================== ======= ======== ======== ========

The ungated sinks lie about 0.26 ns later than the 2.9 ns planned for them,
and the gated branches within 0.27 ns of them; the latest are the skip
engine's gated masks in the west field. Setup and hold are met at the tree
stage on the placement's wires (hold +0.241, +0.145 and +0.101 ns at ss, tt
and ff). On the global routes of the tree stage's database, 2,085 tracks lie
over the adjusted capacity on 1,743 gcell edges, all with free tracks, and
setup at ss is -3.168 ns: a classifier output at the east face of u_line1_even
reaches the compositor in the read channel through a buf_2 loaded with
0.590 pF (4.4 ns slew), although its loads lie 370 µm from it, so that its
global route detours, most likely round the full read channel under
u_line1_even; and the write data of u_line0 runs 800 µm along the south
channel. The route
stage's repair on the global routes is where these are taken; it was not run.

Unfinished and unchecked
------------------------

- The tree misses the 3.35 ns judgement by 0.077 ns; neither the gates' hubs
  nor the tree settings were changed.
- The route stage, its relief rounds and the detailed route were not run, so
  neither the adjusted overflow at detailed routing nor the -3.168 ns on the
  global routes is resolved.
- The equivalence of the placed netlist with the derivative's RTL, the scan
  shift, sign-off's early checks and the clock check were not run. Sign-off's
  configuration of the derivative reads ``build/trencher_vr_w1/placed`` and
  ``final``, and the SRAM derate of constraints/func.sdc on the 1 KB master
  alone; the flow builds in the candidate's folder and derates both masters
  (trencher_vr_w1/func.sdc).
- The floorplan check holds the utilization to at most 67%, since the outline
  is fixed; the planned 66% was not reached with 52,896 cells.
