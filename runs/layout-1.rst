layout-1: first routed block
============================

The first pass from the placed database to a routed database, DEF and GDS, on
3d11ee8 (sha256 of the design files 12920228125a). It was run as
``make check-clocks gds picture`` at 8 threads and took 87 s from the clock
tree through the clock check. The clock tree uses the settings of cts-1 (24
sinks and 100 µm per cluster, 0.3 ns sink slew, 0.3 ns skew bound). The clk pin
stands at x = 1,029.71 µm, the root buffer just under it, and the double-width
rule covers the trunk's two nets (clknet_0_clk and clknet_1_0_0_clk), about
1.3 mm from the root to the first branch at (1,406, 1,000) µm.

Results
-------

Timing was read on the extracted layout (the platform's extraction rules) in
the flow, and again by sign-off's slack and clocks checks, which extract with
the kit's maximum and minimum rules. The slacks below are sign-off's, and the
flow's own are within 0.15 ns of them. The clock figures are the flow's check
unless marked.

=============================== ============== ============== ==============
Figure                          ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=============================== ============== ============== ==============
WNS, TNS (func)                 0, 0           0, 0           0, 0
worst setup slack               +1.992 ns      +4.913 ns      +5.451 ns
worst hold slack                +0.407 ns      +0.183 ns      +0.113 ns
clk latency, max                3.987 ns       2.310 ns       1.599 ns
clk mean arrival (sign-off)     3.985 ns       2.247 ns       1.503 ns
clk skew                        0.439 ns       0.260 ns       0.179 ns
clk port registers from mean    0.203 ns       0.112 ns       0.073 ns
ring_clk latency, max           2.165 ns       1.235 ns       0.852 ns
ring_clk skew                   0.138 ns       0.075 ns       0.056 ns
clock-pin slew, worst           0.183 ns       0.121 ns       0.094 ns
=============================== ============== ============== ==============

=============================== ============================================
Figure                          Value
=============================== ============================================
overflow, first global route    18 tracks on 17 gcell edges
router violations               0 (check after fill: 0)
antenna violations              0 after repair
standard cells                  44,257 (506,744 µm², no taps, fill or decap)
clock buffers                   878 on clk, 134 on ring_clk
utilization over the L          46.1% (cells, taps and SRAMs)
die                             2,813.82 µm x 2,148.80 µm
=============================== ============================================

The sign-off run ``--only clocks,slack`` passed both checks::

  PASS  slack        24 of 24 items passed, 88 s
  PASS  clocks       8 of 8 items passed, 182 s
  figures: period_ns=12.8 setup_slack_ns=1.9921 hold_slack_ns=0.11314
  clock_latency_ns 3.985, clock_skew_ns 0.518, port_skew_ns 0.235, clock_slew_ps 114.638

The clock check of the flow fails on insertion delay alone, in both modes::

  clk       ss_100C_1v60    8238    3.548    3.987    0.439    3.841    238    -0.203
  FAIL latency/clk/ss_100C_1v60 3.987 ns

The trunk's wide rule cost 41 ps of insertion delay against the same tree
with the rule on the first net only (3.946 ns), since the wider wire carries
more capacitance and met3 and met4 add little resistance over this length.

Insertion delay
---------------

The 3.5 ns target is missed by 0.49 ns at ss_100C_1v60, and met at the other
corners. The tree builder's latency moves by over a nanosecond with its
settings and with every new netlist (cts-1), and only one of twelve trees met
the target. The tree has 9 to 12 levels at about 0.4 ns each, against the 7 or
8 that the distance from the pin to the farthest sink needs. The next attempt
is an own top of the tree (root at the pin, the trunk, and an H of clkbuf_16
to the quadrants), with the clock gates fed from the level whose arrival
leaves room for their own branch, and the builder only below the quadrants.

Congestion
----------

The first global route overflows by one or two tracks in a column at
x = 952 to 980 µm across the central channel under u_line1_even and
u_line1_odd, just west of the soft blockage in the channel's east mouth
(1,000 to 1,120 µm), and by one track at the southeast corner of u_class.
The cells that the blockage keeps out stand at its edge, and the channel's
east-west nets pass them there. The router reports free
tracks on every overflowing edge, and the incremental routes after repair and
the detailed route closed clean, so the layout was taken on. The map is
runs/layout-1-congestion.png: the share of the adjusted tracks that the first
global route uses on the busiest layer of each gcell, with the SRAMs in grey
and the router's overflow places outlined.

Not checked
-----------

The kit's DRC and LVS, IR drop, power, equivalence of the routed netlist and
the shift mode's timing at sign-off were not run on this layout. The shift
mode was checked by the flow's clock check only. The SRAM timing rests on a
typical-only view with a 10% derate and is an estimate. No abstract, timing
model or other hand-off view was written yet.
