w1-1: the wide derivative from synthesis to placement, two floorplans
======================================================================

The first layouts of trencher_vr_w1, with the flow of commits 4b30113 to
8c1f485 in the working build at four threads, on the derivative's RTL as
``make w1-source`` made it: first with the patches of commit 0b58c02, then
with the two-level skip engine of commit ffb5e60, which came in while the
candidates were being compared. Each candidate ran ``make
W1_CANDIDATE=<name> w1-place w1-timing w1-check-floorplan w1-judge
w1-picture``, which takes synthesis, floorplan, scan, grid, placement with
stitching and the spare stage into ``build/trencher_vr_w1/<name>/``, and the
chosen floorplan into ``build/trencher_vr_w1/``, where sign-off's
configuration reads it. A candidate takes about a minute to the spare stage
and half a minute for the judge; a rerun of the same inputs gives the same DEF
byte for byte.

Synthesis
---------

=============== ============ ============ ============
Unit            Estimate     0b58c02      ffb5e60
=============== ============ ============ ============
slice_loader    11,000       10,681       10,663
skip_engine     24,000       23,768       24,958
resampler       3,000        3,984        4,015
classifier      1,200        1,174        1,140
compositor      2,600        2,393        2,253
line_buffer     1,700        1,578        1,577
warp            3,800        3,103        3,062
frame_writer    3,500        3,313        3,314
ring_node       2,900        2,814        2,803
top, resets     100          88           79
total           about 55,000 52,896       53,864
registers                    12,733       12,814
=============== ============ ============ ============

The resampler lies 33 to 34% over its estimate: it reads a slot's 1,024 occupancy
bits for each lane sample, and that selection is wider than the estimate
allowed. Every other unit lies within 20%. The synthesized netlists of all
candidate folders are equal byte for byte. With 53,864 cells the fixed outline
is filled to 64.18% at the floorplan (63.93% with 0b58c02), not the planned
66%.

Floorplans
----------

Both candidates keep trencher_vr's die (2,813.36 x 2,148.80 µm), notch and
pin coordinates, taken from its final DEF, and place the voxel banks side by
side under the north strip (write faces north to the loader), with a 60 µm
channel at the west core edge and 250 µm between the two west columns. The
column under the notch stands 130 µm east of the notch's core edge, so that
the m_axi pins lie in the strip west of it.

- **columns**: the six line SRAMs fill three rows of the two west columns, a
  slot to each row, even west and odd east, mirrored so that every port-0
  control face looks into the middle channel, where the compositor goes. The
  table stands under the notch by its inner corner, with the field of the
  lanes, the warp and the frame writer south of it.
- **spread**: a slot to each column, even north and odd south, with the read
  channel running across all three; the table takes the third row of one west
  column, and the field beside it, under the banks, holds the occupancy store,
  the skip engine and the resampler.

=============================== ========= ========= ========= ========= =========
Channel or place (µm, as set)   columns   columns   spread    spread    spread
                                run 1     run 2     run 1     run 2     run 3
=============================== ========= ========= ========= ========= =========
south of the first row          60        60        60        60        60
read channel                    110       70        110       70        70
above the second row            80        60        80        120       120
below the voxel banks           110       212       110       110       110
north strip (the rest)          101.6     60.2      122.3     122.3     122.3
table                           notch     notch     east      east      west
                                                    column    column,   column,
                                                              against   east
                                                              the notch edge
=============================== ========= ========= ========= ========= =========

Soft blockages close the mouths of the channels between facing macros, as in
the base, and a 40 µm square at half density stands off each macro corner
where two channels meet (36 in each candidate). The corner squares shape
global placement and are removed before legalisation, which takes them as
hard and fails on the taps beneath them; their effect was not measured apart.

The SRAM tops snap down to their 6.9 µm grid, so a channel can come out up to
6.9 µm off its setting (the south channel is 56.4 µm). Every channel passes
the 52 µm of the floorplan check. Columns run 2 is ``make W1_CANDIDATE=columns
W1_CANDIDATE_BUILD=build/trencher_vr_w1/columns_wide W1_READ_CHANNEL=70
W1_SECOND_CHANNEL=60 W1_THIRD_CHANNEL=212 ...``; spread runs 2 and 3 differ
in W1_TABLE_SIDE alone.

Figures at placement
--------------------

The reach is the Manhattan distance from the centre of the compositor's cells
to the farthest flip-flop that drives a line SRAM's din0. The blend loop is
the worst setup slack at ss into those flip-flops, and the search the worst
setup slack at ss of the paths that start and end in the skip engine, on the
placement's wire estimate with ideal clocks. Overflow is the router's count of
tracks over the capacity at the end of a global route of the spare stage's
database, at the flow's layer shares (adjusted) and at none (full), with the
gcells that its report lists; the report stops at 20,000 gcells.

On the RTL of 0b58c02:

=================================== ============ ============ =========== ===========
Figure                              columns      columns      spread      spread
                                    run 1        run 2        run 1       run 2
=================================== ============ ============ =========== ===========
reach, compositor to din0 flop      1,501.0 µm   1,316.9 µm   1,739.8 µm  1,758.3 µm
blend loop at ss                    -0.396 ns    -1.614 ns    -0.704 ns   +0.115 ns
skip engine search at ss            -0.156 ns    -1.909 ns    -0.788 ns   +0.257 ns
worst setup at ss (func)            -0.396 ns    -1.909 ns    -0.788 ns   +0.056 ns
overflow, adjusted (gcells)         105,125      102,367      7,047       1,279
                                    (20,000+)    (20,000+)    (3,921)     (738)
overflow, full                      52,460       58,735       1           1
=================================== ============ ============ =========== ===========

On the RTL of ffb5e60, the current one:

=================================== ============ =========== ===========
Figure                              columns      spread      spread
                                    run 1        run 2       run 3
=================================== ============ =========== ===========
reach, compositor to din0 flop      1,436.7 µm   2,064.1 µm  1,869.0 µm
blend loop at ss                    -1.687 ns    -1.354 ns   +0.267 ns
skip engine search at ss            +0.051 ns    -3.602 ns   +0.645 ns
worst setup at ss (func)            -1.687 ns    -3.602 ns   -0.255 ns
overflow, adjusted (gcells)         112,146      53,378      772
                                    (20,000+)    (20,000+)   (611)
overflow, full (gcells)             59,024       19,840      0
                                    (18,755)     (13,225)    (0)
=================================== ============ =========== ===========

The worst setup of spread run 3 lies in the warp (across_top[30], -0.255 ns),
outside the three figures. Shift setup at ss is met in every run (+3.913 ns in
spread run 3), and hold at ss too.

Pictures: the placed cells by unit (trencher_vr_w1/unit_map.py; loader red,
skip engine orange, resampler yellow, classifier green, compositor teal, line
buffer blue, warp violet, frame writer magenta, ring node white, spares grey)
and the congestion map of the adjusted global route, all on ffb5e60:
runs/w1-1-columns.png and runs/w1-1-columns-congestion.png (columns run 1),
runs/w1-1-spread-notch.png and runs/w1-1-spread-notch-congestion.png (spread
run 2), runs/w1-1-spread.png and runs/w1-1-spread-congestion.png (spread run
3); and runs/w1-1-spread-first-congestion.png, spread run 1 on 0b58c02. The
routing-layer picture of scripts/layout_picture.py shows at placement only the
grid and the SRAMs, so the cells are drawn by unit instead.

Reading
-------

In columns the skip engine, the largest unit, lies in the 250 µm middle channel
from the bank row to the south edge (x 785 to 1,156 µm, y 190 to 1,637 µm for
the middle 80% of its cells on 0b58c02), beside the loader along the north
strip. It takes the occupancy bits from the loader in the north and the opaque
updates from the compositor in the south, and the lines leave it no field
between the two. Every channel that crosses the middle channel is over
capacity, up to 681% of what detailed routing can fill at its tightest gcell,
by the southwest corner of u_line1_odd. Run 2 widened the channel under the
banks to 212 µm at the cost of the others; the loader's occupancy store took
it, and the skip engine stayed in the middle channel. The two-level skip engine
meets its search there (+0.051 ns), packed as it is, and the channels overflow
as before. No setting of the rows gives the skip engine a field between its two
sources, so columns is dropped.

In spread run 1 the overflow lay in the 80 µm channel under the table and in
the middle channel beside the skip engine's field, where the lanes' wires run
east to the classifier and the compositor, while the read channel carried
little away from the strip. The table is 203 µm narrower than a column, and
standing in the middle of the column it split the field. Run 2 moved the table
against the notch and gave 40 µm of the read channel to the channel under the
table, which brought the overflow to 1,279 tracks on 0b58c02.

On ffb5e60 the same floorplan failed: the skip engine spread over the whole
field from the west core edge to the table and down the middle channel to the
south edge, and the select of its shift (staged_fine) reached the far groups
through 7 ns of buffers (-3.602 ns). Run 3 puts the table at the east edge of
the west column, so that the field is bounded by the table, the bank row, the
second row of lines and the notch. The skip engine stays in it (the middle 80%
of its cells within x 1,050 to 1,792 µm and y 1,036 to 1,542 µm), the occupancy
store lies in the middle channel beside the resampler, between it and the skip
engine (centres at 927, 1,304 µm and 870, 1,386 µm), and the rest of the loader
fills the middle channel up to the bank row. The field itself is dense: most of
the 611 gcells over the adjusted capacity lie in it, and another row of them in
the read channel under u_line1_even.

Choice
------

spread run 3 is the floorplan of the derivative, and W1_CANDIDATE and
W1_TABLE_SIDE now default to it. On the current RTL it is the only floorplan
that routes within the full capacity (none over, against 59,024 tracks for
columns), its adjusted overflow is 0.7% of that of columns, and the blend
loop and the search meet at placement. Its reach is the longer, 1,869.0 µm
from the compositor, now west of the middle, to the din0 flip-flops of
u_line2_odd under the notch, against 1,436.7 µm in columns: the write data
crosses three columns.

Some report lines of spread run 3::

  blend_slack_ns 0.267 from u_line_buffer.captured[128]$_DFF_P_/Q to u_line_buffer.line_din0[6]$_DFF_P_/D
  skip_search_slack_ns 0.645 from u_skip_engine.staged_fine[3]$_DFF_P_/Q to u_skip_engine.live_single[22]$_DFF_P_/D
  farthest_din0_flop_um 1869.0 u_line_buffer.line_din0\[191\]$_DFF_P_ at 2292.4 58.5
  global_route_overflow_tracks 772
  PASS utilization/floorplan 64.18% of 4934562 um2 (cells, taps and macros of the scan netlist), at most 67.0%
  PASS channels/u_class.u_sram north 107.9, south 120.0, east 1112.7, west 263.1

Checks at placement
-------------------

================================ ===================================================
Check                            spread run 3
================================ ===================================================
floorplan check (both masters)   101 pass, 0 fail; the same on columns run 1
its failing inputs               the table on the 2 KB master, two swapped north pins
                                 and a turned table each fail their item
equivalence with the RTL         ``make w1-equivalence``: the placed netlist, chains,
                                 spares and repeaters included, is equivalent
                                 (exit 0, both masters compared at their pins);
                                 ``test-equivalence-w1`` fails on one changed gate
scan                             12,814 scan flops, 117 clock gates on scan_en; chains
                                 0 to 6 of 1,712 and 1,713 flops on clk, 825 on
                                 ring_clk
spares                           56 clusters, 896 cells (1.44%), farthest register
                                 239.7 µm from a cluster
port repeaters                   ring_in_data[3], [9] and [14] to the ring node under
                                 the notch's corner, scan_in[3] to its chain,
                                 1,060 to 1,247 µm
utilization                      64.18% at the floorplan, 65.08% placed
================================ ===================================================

The a1 spare stage failed on columns: the straight line from scan_in[1]'s
buffer to its chain crosses a macro at every share. The derivative's copy
(trencher_vr_w1/spares.tcl) also tries the two L-shaped routes of the same
length.

Tree stage
----------

``make w1-cts w1-global-route``: trencher_vr_p1's tree with the gates on hubs
of their own, four to a hub. The latest register is judged against 3.35 ns at
ss before routing, on the placement's wires.

================================ ======================= =======================
Figure                           spread run 2, 0b58c02   spread run 3, ffb5e60
================================ ======================= =======================
tree                             29 hubs, 45 branches,   29 hubs, 46 branches,
                                 112 taps, 2,034 leaves  107 taps, 1,892 leaves
latest register at ss            3.427 ns                3.678 ns
ungated sinks, median and latest 3.163, 3.331 ns         3.392, 3.572 ns
gated sinks, median and latest   3.199, 3.428 ns         3.381, 3.679 ns
hold at ss, tt, ff               +0.241, +0.145,         +0.287, +0.165,
                                 +0.101 ns               +0.100 ns
tree stage's global route:       2,085 tracks            4,144 tracks
overflow, adjusted
tree stage's global route:       -3.168 ns               -2.459 ns
setup at ss
================================ ======================= =======================

Sinks are sampled one clock pin in four. Both trees miss the 3.35 ns, the
current one by 0.33 ns. The latest are the skip engine's gated live masks, and
the ungated sinks lie 0.26 to 0.49 ns later than the 2.9 ns planned for them
because the balancing pads bring them up to those branches. The latest branch
of the current tree, at ss:

======================================= ======== ======== =========
Stage                                   Loads    Slew     Delay
======================================= ======== ======== =========
clk pin to the root                     1        0.246 ns 0.188 ns
root (clkbuf_16)                        29 hubs  0.672 ns 0.740 ns
gate hub at the middle of the sinks     4 gates  0.412 ns 0.849 ns
u_skip_engine.u_live_gate (sdlclkp_4)   11       0.439 ns 0.717 ns
gate buffer                             10       0.404 ns 0.598 ns
leaf                                    12       0.098 ns 0.406 ns
======================================= ======== ======== =========

The root drives 29 hubs over the whole L, most of them for the 117 gates
(trencher_vr_p1: 24 hubs, 0.575 ns slew at the far hub), and the gates' hubs
stand with the others at the middle of the sinks, up to 2 mm from their gates.
The live masks' gate clocks 1,088 flip-flops through 11 gate buffers.
Two levers follow, neither tried: hubs for the gates placed by their gates,
behind a buffer of their own so that the root's net stays short, and the
skip engine's mask gates split in the RTL. Six gates to a hub, tried once on
spread run 2's floorplan with ffb5e60, made the latest register later (4.917
against 4.576 ns there). On the
tree stage's global routes the blend loop misses by 2.459 ns: write data to the
line SRAMs runs on nets of 0.5 to 0.68 pF with slews of 1.5 to 1.8 ns, and
hold at ff lies at -0.092 ns; both are the
route stage's repair, which was not run.

Unfinished and unchecked
------------------------

- The tree misses the 3.35 ns judgement by 0.33 ns; its hubs, branches and
  settings were not changed for the larger die.
- The route stage, its relief rounds and the detailed route were not run, so
  neither the overflow at detailed routing nor the blend loop on the global
  routes (-2.459 ns at ss) is resolved.
- The warp's across_top path misses by 0.255 ns at placement in spread run 3;
  it was not looked into.
- The scan shift, sign-off's early checks and the clock check were not run.
  Sign-off's configuration of the derivative derates the 1 KB master alone
  (constraints/func.sdc), where the flow derates both masters
  (trencher_vr_w1/func.sdc).
- The floorplan check holds the utilization to at most 67%, since the outline
  is fixed; the planned 66% was not reached with 53,864 cells.
- Columns was not tried with the table elsewhere; its skip engine has no field
  whatever the table does.
