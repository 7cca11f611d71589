p1-2: recovery, routing relief and the revision's sign-off layout
==================================================================

The layouts that followed p1-1, in the working build at eight threads, and
sign-off of the last one (``signoff run signoff/trencher_vr_p1.toml`` with its
own output folder, 16 min 22 s). Commits df09deb and 39e1d42 hold the scripts;
the layout is byte for byte that of the recording run signoff-11.

Changes
-------

- Setup repair aims at 1.0 ns (SETUP_SLACK_MARGIN of the revision), trencher_vr_a1's
  0.940 ns at ss rounded up. Without it one layout of the same scripts came
  out at 0.609 ns: the gated groups arrive up to 0.3 ns before the late
  ungated launch registers, and that skew lands on paths such as the skip
  engine's opaque bits into its ahead group.
- Recovery after the tree and on the global routes (trencher_vr_p1/recovery.tcl)
  holds every cell but those that the repair inserted or sized up, and keeps
  the slow corner's worst slack as it stands. Its first form took paths down
  to 1.0 ns at the tree stage's estimate, which reads about 0.4 ns over the
  routed slack (1.380 against 0.987 ns), and one layout then ended at
  0.231 ns; the margin is now 1.5 ns there.
- The setup repair at 1.0 ns took out the buffers of rst_n and ring_rst_n,
  which sign-off's electrical check failed. The cells on the ports' nets are
  now held through repair and recovery.
- Hold is repaired at ss, tt and ff after the relief below, on the routes that
  detailed routing starts from.
- A gcell over the adjusted capacity after the repair gets its cells padded
  by a site on each side and legalised, and the nets are routed globally
  again, for up to six rounds.

Global route
------------

================================= ========================= =====================
Global route                      Over the adjusted         Over the full
                                  capacity                  capacity
================================= ========================= =====================
first route (from the tree)       11 tracks on 9 edges      0 edges
after the repair                  24 tracks on 22 edges     0 edges
after six rounds of relief        13 tracks on 13 edges     0 edges
after hold repair, before         10 tracks on 10 edges     0 edges
detailed routing
trencher_vr_a1 (run a1-3)         6 tracks on 6 edges       0 edges
================================= ========================= =====================

Every edge over the adjusted capacity still has free tracks, and detailed
routing ends with 0 violations and 0 antenna violations. Relief cleared most
of the edges that the repair had crowded, but the remaining ones came back in
each round, in two places:

- Six gcells at y = 1,055.7 to 1,062.6 µm, x = 1,104.0 to 1,173.0 µm, at the
  southeast corner of the classification table (its south edge at
  y = 1,059.2 µm, its east edge at x = 1,106.3 µm). The table covers half of
  each gcell of that row, and the wires of the west field that turn there from
  the channel under the table into the 56 µm channel east of it, toward the
  strip under the notch, fill the other half. Clearing them would take moving
  the table off that row of gcells, which the floorplan of trencher_vr_a1 fixes.
- Three gcells in the west field, at (276.0, 972.9), (269.1, 1,007.4) and
  (393.3, 1,538.7) µm, in the densest logic of the skip engine and the slice
  loader. The padding moves cells, but the wires through these gcells belong
  to nets that span the field, and each round moved the crowding by a gcell.

Recovery
--------

Recovery found 3,620 inserted and 1,354 sized-up cells at the tree stage, and
3,722 and 1,649 on the global routes, and sized none of them down: every one
lies on a path at the slow corner's worst slack at that stage, where the
repair had put it. The power figures below therefore owe nothing to recovery.

Results
-------

=============================== ================== ==================
Figure                          trencher_vr_a1     trencher_vr_p1
=============================== ================== ==================
power on the workload           123.6 mW           85.5 mW
setup, func, ss / tt / ff       +0.940 / +4.998 /  +1.149 / +4.931 /
                                +5.429 ns          +5.288 ns
setup, shift, ss / tt / ff      +3.756 / +10.723 / +4.005 / +10.742 /
                                +11.558 ns         +11.572 ns
hold, ss / tt / ff              +0.263 / +0.125 /  +0.232 / +0.128 /
                                +0.079 ns          +0.063 ns
skew at ss (own check)          0.501 ns           0.467 ns
insertion at ss (own check)     2.746 ns           3.266 ns
port registers from the mean    0.225 ns           0.213 ns
synthesized cells               36,860             34,011
placed cells                    43,029             41,922
utilisation over the L,         65.03% / 66.56%    64.45% / 66.24%
floorplan / routed
static drop on each rail        0.061%             0.084%
=============================== ================== ==================

The least setup slack of a clock gate's enable at ss is 1.245 ns, at
u_line2_even's port-1 gate (``make LEVEL=trencher_vr_p1 gate-enables``).

Earliest and latest sinks
-------------------------

``make clock-extremes`` lists the five earliest and latest clk sinks at ss
with their paths (late rising arrival, extracted wires).

================ ======= ====================================== ===================================================
Layout           At      Sinks                                  Path
================ ======= ====================================== ===================================================
trencher_vr_a1   2.357   u_line_buffer.line_din0[104]           root, hub, branch, tap, leaf (clkbuf_4)
trencher_vr_a1   2.883   u_skip_engine.opaque[305] and the      root, hub, pad, branch, pad, tap, leaf (clkbuf_16)
                         staged lanes under one leaf
trencher_vr_p1   2.939   u_resampler.blended_tag[11], then the  root, hub, branch, pad, tap, leaf (clkbuf_4)
                         line buffer and compositor
trencher_vr_p1   3.429   u_slice_loader.occupancy_slot[0]       root, hub, gate, three pads, gate buffer, leaf
                         .occupancy_row[0].occupancy_half[1]    (clkbuf_4)
================ ======= ====================================== ===================================================

In trencher_vr_a1 the latest sinks are the skip engine's, behind the two pads
that the tree's estimate gave their branch and tap, and the earliest the line
buffer's, behind a clkbuf_4 leaf. What moved them between runs a1-2 and a1-3
(skew 0.455 and 0.501 ns) was not traced. In trencher_vr_p1 the latest sinks
sit behind an occupancy gate whose gate buffer was early on the estimate and
took three pads, and the routed wires then put it last; the earliest are
ungated registers behind a clkbuf_4 leaf.

Power by kind
-------------

============================== ============ ============ ==========
Kind                           a1, mW       p1, mW       Change
============================== ============ ============ ==========
clock tree buffers, clk        18.510       12.054       -6.455
clock gates, clk               0.007        0.226        +0.219
flip-flops, clk                27.382       11.070       -16.312
SRAMs (Liberty)                27.128       11.897       -15.231
SRAMs (specification, 5 mW)    45.000       45.000       0
units' logic                   2.633        2.510        -0.123
repair, hold and port buffers  2.569        2.395        -0.174
ring_clk tree, gates, flops    0.370        0.370        0
total                          123.599      85.524       -38.075
============================== ============ ============ ==========

Gating record
-------------

``make gating-record-p1`` lists every gate with the flip-flops behind it and
its share of enabled cycles (runs/p1-2-gating.txt, from signoff-11; the duty
table of every group is runs/p1-2-duty.txt, and the power comparison by kind
and unit runs/p1-2-power.txt). 82 gates sit on clk: 18 on the SRAM ports, 61 new
ones on register groups and the ring node's three of m1. They clock 5,390 of
the 8,222 flip-flops on clk; the 19 ring_clk gates of m1 clock 683 of 821. The
clk tree has 2,049 buffers (928 in trencher_vr_a1) and draws 12.05 mW, and its
82 gates 0.23 mW, against 18.51 and 0.01 mW.
