power-1: power of trencher_vr_a1 by kind, unit and duty
=======================================================

The first measurement of the power revision, on the layout of release 1.4.1.
The working build held trencher_vr_a1 as release 1.4.1 has it
(``sha256sum -c runs/release-1.4.1.sha256``: synthesized netlist, final
netlist and final DEF OK). Commands, from the repository's root:

- ``signoff run signoff/trencher_vr_a1.toml --only power --out build/signoff/power_a1``
  (172 s)
- ``make power-breakdown-a1`` (scripts/power_breakdown.py on the check's
  per-instance table and the final netlist)
- ``make duty-a1`` (scripts/duty.py, about 25 s at four threads)

Sign-off's figures
------------------

Sign-off's power check passed 4 of 4 items: 123.6 mW on +test=workload, mode
func, tt_025C_1v80, with 100% of 176,990 pins annotated. The activity comes
from a run without cell delays, so glitch power is left out.

======================== ===========
Figure                   Value
======================== ===========
power_mw                 123.599
clock_power_mw           18.731
sequential_power_mw      27.545
combinational_power_mw   5.196
macro_power_mw           72.128
internal_power_mw        62.467
switching_power_mw       16.046
leakage_power_mw         0.086
workload_ns              279,289.5
======================== ===========

The per-instance table sums to 78.599 mW. power_mw adds the specification's
5.0 mW for each of the nine SRAMs (45.0 mW), which the table does not hold:
macro_power_mw is the SRAM rows (27.128 mW) plus those 45.0 mW. The
breakdown matches each of sign-off's groups to within 0.0001 mW.

By kind
-------

============================== ======== ============ ============= ========== ==========
Kind                           Cells    Internal mW  Switching mW  Leakage mW Total mW
============================== ======== ============ ============= ========== ==========
clock tree buffers, clk        928      7.254        11.256        0.000      18.510
clock tree buffers, ring_clk   125      0.089        0.107         0.000      0.196
clock gates, clk               3        0.007        0.000         0.000      0.007
clock gates, ring_clk          19       0.011        0.000         0.000      0.011
flip-flops, clk                8,222    26.672       0.709         0.000      27.382
flip-flops, ring_clk           821      0.150        0.013         0.000      0.163
flip-flops, clock tied         49       0.000        0.000         0.000      0.000
SRAMs                          9        26.970       0.073         0.086      27.128
units' logic                   27,416   0.943        1.690         0.000      2.633
top-level logic                24       0.000        0.000         0.000      0.000
repair buffers                 4,172    0.326        2.009         0.000      2.335
hold buffers                   225      0.018        0.016         0.000      0.034
port buffers                   247      0.028        0.172         0.000      0.200
spare cells                    735      0.000        0.000         0.000      0.000
taps, fill, decap, diodes      127,337  0.000        0.000         0.000      0.000
total                          170,332  62.467       16.046        0.086      78.599
============================== ======== ============ ============= ========== ==========

Tree membership comes from connectivity: a buffer belongs to a tree when its
output reaches clock pins only through other tree cells. A flip-flop's domain
is the port that its clock pin traces back to through buffers and gates.

Each domain is counted at its own rate. The 8,222 flip-flops on clk average
3.330 µW, 0.0426 pJ a cycle at 12.8 ns; the kit's typical Liberty gives
0.040 pJ a cycle for a plain scan flip-flop's clock pin and 0.048 pJ for a
resettable one, and of all 9,092 flip-flops 5,445 are sdfxtp and 3,647 are
resettable sdfrtp or sdfstp cells. The 821 flip-flops on ring_clk average
0.198 µW, 0.0099 pJ a cycle at 50 ns, because most of them sit behind the
ring node's gates. Counting them at 78 MHz would have added about 1.9 mW.

By unit
-------

Cells that the flow inserted are given the unit of the cells they drive
(4,443 cells), or of their driver where they drive no unit cell (211).

==================== ======== ==========
Unit                 Cells    Total mW
==================== ======== ==========
u_slice_loader       6,859    9.877
u_skip_engine        13,454   5.532
u_frame_writer       4,411    4.002
u_line_buffer        2,266    3.687
u_warp               3,792    2.382
u_compositor         2,495    2.183
u_resampler          3,075    1.955
u_classifier         1,334    1.601
u_ring_node          3,310    1.488
nine SRAMs           135      27.171
clock tree           1,061    18.713
other                128,140  0.010
total                170,332  78.599
==================== ======== ==========

Each SRAM takes 3.0 mW in the table: 9.59 pJ on each edge of each port's
clock, with its chip select high or low. The slice loader's figure is mostly
its 2,048 occupancy flip-flops and its 225 input and queue registers, which
load or are clocked in every cycle.

Duty on the workload
--------------------

scripts/duty.py synthesises the m1-patched RTL with a clock gate inferred for
every load enable of 8 bits or more, runs the unchanged bench's workload test
on that netlist in the simulator, and counts each gate's enable at the rising
edges of its own clock (21,817 clk and 5,584 ring_clk cycles, the whole run).
Each gate's enable count equals its count of output pulses, and the counts
agree with the bench: 1,625 pixel address loads for 1,600 pixels and 25 band
setups, 50 bursts, 5 frames. The tables below merge identical rows; the
generated runs/power-1-duty.txt (from the build of signoff-11, the same as
this run's) has every row.

============== ========================================================== ======= ==============
Unit           Registers                                                  Bits    Share
============== ========================================================== ======= ==============
u_classifier   class_din0                                                 32      1.21%
u_classifier   class_addr0, class_addr1                                   8 + 8   72.2%, 71.0%
u_frame_writer aw_skid_length, aw_skid_start                              33      0.00%
u_frame_writer burst_start                                                29      0.23%
u_frame_writer beats[0..13], two groups each                              33, 34  0.26 to 0.53%
u_frame_writer beat_read, w_skid                                          71      3.67%
u_frame_writer m_axi_wdata, wlast, wstrb, wvalid                          74      95.4%
u_frame_writer aw_length, aw_start, m_axi_awvalid                         34      95.5%
u_resampler    bank_even_addr1, bank_odd_addr1                            16      71.0%
u_ring_node    b_errors                                                   32      0.00%
u_ring_node    frames_done                                                32      0.02%
u_ring_node    bank[0], bank[1] (gated in the RTL)                        164 x2  0.31%
u_ring_node    table_write_data, table_write_index                        40      1.21%
u_ring_node    status_hold (gated in the RTL)                             39      8.50%
u_ring_node    lane_pairs, fed_cycles                                     31, 32  71.0%
u_skip_engine  lane0_live, lane1_live, current_slot, scanline_open        515     0.55%
u_skip_engine  staged_lane0, staged_lane1, next_slot, staged_slot         516     0.55%
u_skip_engine  ahead group, groups_waiting, work_index                    58      4.95%
u_skip_engine  work_lane0, work_lane1, work_single                        33      71.0%
u_slice_loader rowpair slot k, k = 0..3                                   21 x4   0.14%
u_slice_loader run_row, run_last_group, first and last bytes              12      1.10%
u_slice_loader queue[0..2]                                                75 x3   9.25%
u_slice_loader bank addresses, masks and bytes                            56      51.7%
u_warp         row_u, row_word                                            54      0.11%
u_warp         queue[0..7]                                                33 x8   0.92%
u_warp         pixel_data, pixel_row_last, queue_read                     37      7.33%
u_warp         read requests                                              24      7.33%
u_warp         pixel_u, pixels_left                                       34      7.45%
u_warp         pixel_word                                                 30      7.45%
============== ========================================================== ======= ==============

The ring_clk groups are all behind the ring node's own gates (0.09 to
5.86%). A second synthesis with every gatable enable gated adds the line
buffer's clear addresses (three of 8 bits, 13.2%) and groups under 8 bits.
No enable exists for 3,920 register bits, among them the slice loader's
2,048 occupancy bits (set and cleared bit by bit in every cycle) and the
skip engine's 512 opaque bits; the duty run cannot measure those.

============ ======== ======== ======== ========
SRAM         csb0     Share    csb1     Share
============ ======== ======== ======== ========
u_bank_even  11,225   51.45%   15,480   70.95%
u_bank_odd   11,229   51.47%   15,480   70.95%
u_class      15,745   72.17%   15,480   70.95%
u_line0_*    7,956    36.47%   6,120    28.05%
u_line1_*    7,956    36.47%   6,440    29.52%
u_line2_*    7,956    36.47%   6,120    28.05%
============ ======== ======== ======== ========

What was chosen from these tables
---------------------------------

- Every SRAM port gets a gate on its chip select. At these duties the
  eighteen pins would draw about 12 mW in place of 27 mW.
- Register groups of 8 bits or more under about half the cycles get a gate
  in the RTL: the frame writer's beats, skid and burst registers, the warp's
  queue, positions, requests and pixel data, the skip engine's live, staged
  and ahead groups, the slice loader's queue, run and row-pair registers, the
  line buffer's clear addresses, and the table data in the classifier and
  the ring node.
- The occupancy bits have no enable, but a slot's row changes only when the
  slot is cleared or written, so that condition gates each half of a row
  (sixteen groups of 128 bits).
- Left ungated: the groups over half the cycles (class addresses, bank
  addresses, work lanes, lane_pairs, fed_cycles, the m_axi registers), the
  m_axi groups also because their enables come from the m_axi ready ports,
  the aw skid (its enable reads m_axi_awready), the ring node's counters
  (they add a step in every cycle and have no load enable), and the opaque
  bits.
