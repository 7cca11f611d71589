Specification
=============

trencher-vr is the shear-warp volume renderer of the 4D ultrasound console
ASIC. It receives run-length-coded voxel rows on an AXI4-Stream slave,
resamples and classifies them in two lanes, and composites them front to back
into an intermediate scanline. Each pair of finished scanlines is warped into
one screen band, which an AXI4 write master writes to frame memory. Frame
parameters, the classification table and the performance counters are reached
over the 16-bit control ring.

The block is hardened flat in sky130 (sky130_fd_sc_hd) at 78 MHz, with nine
256x32 SRAMs (sky130_sram_1kbyte_1rw1r_32x256_8) and about 37,000 standard
cells as placed. A flat block keeps timing, power and IR drop in one run, and a
block of this size goes to GDS in minutes. There is no hardened partition.

Two revisions at 78 MHz and one speed grade at 90 MHz are built and shipped.
The functional ECO f1 makes one further revision of each 78 MHz revision, and
the metal-only ECO m1 one more of each f1 revision.

=================== ==========================================================
Level               Description
=================== ==========================================================
trencher_vr         base revision, top module trencher_vr
trencher_vr_eco     pin and budget change on the routed trencher_vr database
                    (see `ECO`_)
trencher_vr_90      speed grade at 11.1 ns with the pins, outline, macros and
                    grid of trencher_vr (see `Speed grade trencher_vr_90`_)
trencher_vr_f1      STATUS[3] (write error) added by an ECO on the routed
                    trencher_vr database (see `Functional ECO f1`_)
trencher_vr_eco_f1  the same change on the routed trencher_vr_eco database
trencher_vr_m1      CTRL[1] (hold on write error) added in the interconnect
                    alone, from the spare cells of the routed trencher_vr_f1
                    database (see `Metal-only ECO m1`_)
trencher_vr_eco_m1  the same change on the routed trencher_vr_eco_f1 database
trencher_vr_a1      the function of trencher_vr_m1 hardened on its own on a
                    smaller L (see `Area derivative trencher_vr_a1`_)
trencher_vr_p1      trencher_vr_a1 with clock gates on the SRAM ports and on
                    the register groups (see `Power revision trencher_vr_p1`_)
trencher_vr_w1      the function of trencher_vr_p1 for rows of 512 samples
                    and scanlines of 1,024 pixels on 512x32 SRAMs, in
                    trencher_vr's outline and pins (see `Wide derivative
                    trencher_vr_w1`_)
=================== ==========================================================

Behaviour at the ports, including the exact pixel arithmetic, is defined in the
Interface chapter. The cycle timing between units is defined in the
Microarchitecture chapter.

The RTL is frozen at commit 26de0be. A later change to it needs a reason from a
sign-off report, a review finding or a failing test, and is listed with that
reason among the run records, under RTL changes.

Data flow
---------

A frame arrives as a sequence of row pairs, front to back within each scanline.
The slice loader decodes the runs of each row pair and writes only the stored
voxels into the two voxel banks, one word of each bank per cycle with byte
masks. It sets one occupancy bit for every voxel that it writes and can run up
to three row pairs ahead of the lanes. Nothing is zero-filled, so a sparse row
pair costs loader cycles in proportion to its runs.

The skip engine builds a mask of live pixel pairs from the occupancy bits and
the slice's shear offset, removes the pixels that are already opaque in the
current scanline, and issues one aligned pair (2k, 2k+1) per cycle with one
enable bit for each lane. Lane 0 always takes the even pixel and lane 1 the odd
one. The search finds the next non-empty group of 16 pairs one cycle ahead, and
the mask of the next row pair is built while the current one drains. Pairs
therefore issue back to back across groups, row pairs and scanlines.

The three voxel columns of a pair always lie in one even and one odd bank word,
so one read of each bank serves both lanes. The resampler forms three vertical
lerps shared by the lanes and one horizontal lerp per lane, with the fixed
weights of the row pair. A sample of a voxel that is not occupied is forced to
zero after the capture registers. The classifier reads opacity and tint for
each sample from the classification table (lane 0 on port 0, lane 1 on port 1)
and premultiplies the tint by the opacity.

The compositor blends each enabled lane into the current scanline slot in one
cycle. A slot word holds premultiplied RGB and the transmittance T, so that no
inversion lies on the loop. Every issued pair carries its slot. The slot read
is bypassed from the three blends that are still between read and write-back,
and the write-back goes to the carried slot. A pixel whose opacity has reached
the threshold is never changed by a later blend, so opaque skipping affects
speed only.

The line buffer holds three scanline slots, each split by pixel parity over two
SRAMs. A slot is cleared to RGB 0 and T 255 before it becomes current. A
scanline is finished only after the write-back of its last issued pair. When two
consecutive scanlines of one frame are finished, the warp reads them as a band
and makes one bilinear RGBA pixel per cycle. The frame writer packs two pixels
into each 64-bit beat and writes bursts of at most 16 beats, which never cross a
4 KB boundary. Bands never span frames, and the last band of a frame frees both
of its slots.

Two frames can be in the block at once, with the warp finishing frame N while
the lanes start frame N+1. The core holds two parameter banks, each loaded by
the snapshot taken at its frame's start, and a frame-parity bit travels with
every row pair, scanline and band.

Units
-----

============== ================ ====================================================== =======
Module         Instance         Function                                               Cells
============== ================ ====================================================== =======
slice_loader   u_slice_loader   stream slave, run decoding, bank writes, occupancy     4,000
skip_engine    u_skip_engine    opaque mask, live pair mask, next-pair search, issue   6,000
resampler      u_resampler      bank read addressing, column select, bilinear lerps    4,500
classifier     u_classifier     table reads for both lanes, premultiply                3,500
compositor     u_compositor     two blend lanes, bypass, opaque detection              6,000
line_buffer    u_line_buffer    slot rotation, slot clearing, read and write muxing    2,000
warp           u_warp           band reads, one bilinear RGBA pixel per cycle          6,500
frame_writer   u_frame_writer   AXI4 write master, burst splitting, response counting  2,500
ring_node      u_ring_node      ring protocol, registers, counters, crossings          2,000
total                                                                                  37,000
============== ================ ====================================================== =======

The cell figures are planning estimates. The occupancy store holds one bit per
voxel, 2,048 bits for the four row-pair slots (see the Design review chapter,
R2-1), which adds about 1,000 flops and their read multiplexers to the loader
beyond its figure above, about 1,500 cells in all. The floorplan section shows
what that moves.

The parameter LANES (1 or 2) sets the number of compositing lanes and is 2. The
throughput target needs 2. With 1 lane the rate halves.

LANES = 1 is not built, and its counters have a known limit. LANE_SAMPLES still
adds two for every issue, while a pair with both lanes enabled issues in two
cycles there, so LANE_SAMPLES and the throughput figure would read double the
samples blended. The RTL is frozen, so the limit stands for that configuration.

Kit cells and macros are used only through wrappers.

=============== ===============================================================
Wrapper         Contents
=============== ===============================================================
sram_256x32     one sky130_sram_1kbyte_1rw1r_32x256_8, both ports on clk
clock_gate      sky130_fd_sc_hd__sdlclkp, test enable on scan_en
sync_cell       two-flop synchroniser
reset_sync      two-stage reset release, bypassed by test_mode
=============== ===============================================================

Memories
--------

=========================== ================================ ================================ ================================
Instances                   Contents                         Port 0 (read-write)              Port 1 (read)
=========================== ================================ ================================ ================================
u_bank_even, u_bank_odd     even and odd words of four       loader writes                    resampler reads
                            row-pair slots, 64 words a slot
u_class                     256 classification entries       table writes, lane 0 reads       lane 1 reads
u_line0_even to             three scanline slots, even and   compositing write-back, slot     compositing reads of the current
u_line2_odd (six)           odd pixels, 256 words each       clearing                         slot, warp reads of the band
=========================== ================================ ================================ ================================

The SRAMs give read data after the falling edge, so a read has half a cycle
from that edge to the capture register. Every SRAM input is driven straight
from a flop, and every read port drives a capture register placed at its pins
with no logic between (dout0 and dout1 may carry only 27.6 fF). The Liberty
view limits the slew on the address and mask pins to 0.04 ns, which no flop
meets. The constraints therefore set a maximum transition that a flop beside
those pins meets, and the pins are listed as macro-pin exceptions in the
sign-off configuration with that reason.

Port 1 of a line SRAM can sample a word at the same edge at which port 0 writes
it. The read data of that word is undefined and is never used, because the blend
that wrote it is one of the three that the compositor bypasses.

The classification table is written through port 0, only while the lanes are
held idle. Writes accepted before a frame's snapshot are all written before the
first pixel of that frame is issued. The SRAM Liberty view is typical only, so
every SRAM arc carries a 10% derate, and the SRAM timing figures in this
chapter are estimates.

Ports
-----

The ports are defined in the Interface chapter. The table below gives their
grouping, clocks and edges.

======================= ================================ ========== ============================ ==============================
Interface               Ports                            Clock      Edge (trencher_vr)           Edge (trencher_vr_eco)
======================= ================================ ========== ============================ ==============================
core clock and reset    clk, rst_n                                  north of the left leg        unchanged
ring clock and reset    ring_clk, ring_rst_n                        north of the left leg        unchanged
voxel stream            s_axis_* (77 pins)               clk        west, upper half             unchanged
frame memory            m_axi_* (126 pins)               clk        south, eastern third         east edge of the lower leg
ring                    ring_in_*, ring_out_* (34 pins)  ring_clk   north of the left leg        unchanged
scan                    scan_en, test_mode,              clk,       north of the left leg        unchanged
                        scan_in[7:0], scan_out[7:0]      ring_clk
======================= ================================ ========== ============================ ==============================

Every data and valid port is registered in a flop placed near its pin. The
exceptions are the clocks, the resets, scan_en, test_mode and the two ready
inputs m_axi_awready and m_axi_wready. The ready inputs drive the load enables
of their channel's output registers and skid buffer directly, so those
registers sit beside the pins. A registered ready would take a beat twice or
drop VALID.

Clocks and modes
----------------

========== ============================= ==============================
Clock      func                          shift
========== ============================= ==============================
clk        12.8 ns (78 MHz)              40 ns (25 MHz)
ring_clk   50 ns (20 MHz), asynchronous  40 ns, asynchronous to clk
           to clk
========== ============================= ==============================

====== ======== ========= ===========================
Mode   scan_en  test_mode Constraints
====== ======== ========= ===========================
func   0        0         constraints/func.sdc
shift  1        1         constraints/shift.sdc
====== ======== ========= ===========================

Setup is timed at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, each
with 5% on-chip variation early and late on cells and nets. The clock
uncertainty is 0.4 ns for setup and 0.05 ns for hold. Port budgets are counted
from the mean clock arrival at the registers.

Every path between clk and ring_clk is a crossing with a fixed scheme and is
bounded by a maximum delay of one core period (12.8 ns) without clock latency,
with no hold check.

=============================================== ============ ==================================================
Crossing                                        Direction    Scheme
=============================================== ============ ==================================================
frame-start request                             core to ring request and acknowledge through sync_cell
parameter snapshot (eight frame registers and   ring to core held in the ring domain while the request is
the table queue's write pointer)                             synchronised, loaded by the core on the acknowledge
status and counters                             core to ring held in the core domain, request and acknowledge
table writes                                    ring to core Gray-pointer FIFO, pointers through sync_cell
reset state of each domain                      both         sync_cell
=============================================== ============ ==================================================

Resets
------

rst_n and ring_rst_n are asserted asynchronously and released through their own
reset_sync. Each resets its own domain alone, and what a reset of one domain
does is defined in the Interface chapter, section Resets, together with the
minimum length of 16 ring_clk cycles. That length covers two edges of each
domain's own clock for its reset_sync, the other domain seeing the reset through
a sync_cell (at most three of its cycles), and the return to idle of a request
and acknowledge handshake, which takes at most two crossings each way (about 6
ring_clk and 6 clk cycles, 380 ns). The 800 ns minimum is about twice that.

A reset of one domain never changes a register that the other domain samples.
The source registers of every crossing (FIFO pointers and words, snapshot and
status holding registers, handshake toggles) are reset only while both domains
are in reset. A control enable bit, reset to 0, gates frame start. rst_n is the
ARESETn of both AXI interfaces, so the stream source and the frame-memory
interconnect are reset with the core, as the AMBA AXI Protocol Specification,
section Clock and reset, requires.

Throughput
----------

The core counts fed cycles, lane samples and live samples, as defined in the
Interface chapter, section Registers. A lane sample is each lane of an issued
pair, so an issued pair counts two. The throughput is the lane samples over the
fed cycles, and the target is 2 samples per fed cycle. At 78 MHz that is
2 x 78 = 156 Msamples/s while the lanes are fed. Because fed cycles are counted
apart from issue, every bubble in the lanes lowers the figure.

The bench run +test=workload sends five frames of six scanlines, each of four
dense row pairs, with the stream kept ahead of the lanes. It reads the counters
over the ring and prints three figures.

=============================== ================================================================
Figure                          Definition
=============================== ================================================================
sustained_samples_per_cycle     LANE_SAMPLES over FED_CYCLES across a window that opens once the
                                first frame is done and closes after the last issued pair. Every
                                frame start, scanline change and slot turn inside the window
                                counts. The limits hold it at 2.0 or more.
samples_per_cycle               LANE_SAMPLES over FED_CYCLES over the whole run, recorded
live_samples_per_cycle          LIVE_SAMPLES over FED_CYCLES over the whole run, recorded
=============================== ================================================================

The window must hold at least 8,000 fed cycles, and the run fails if it holds
fewer. At each end of the window both counters are taken as of the same core
cycle. The ring node copies the six core counters to the ring domain one at a
time, so two counters read while the lanes run come from different cycles. The
testbench therefore reads each end while the lanes stand still. Once
FRAMES_DONE shows the first frame done, it holds AWREADY and WREADY low. The
warp cannot finish its band, no slot is freed, and the lanes stop at the next
scanline that needs a cleared slot. FED_CYCLES is read twice more than 2 us
apart, then LANE_SAMPLES, then FED_CYCLES again more than 2 us later, and the
reads are repeated until all three FED_CYCLES values agree. The copy of
LANE_SAMPLES then lies in a stretch without a fed cycle, and no pair issues
outside a fed cycle, so both values belong to one core cycle. The write channels
are released after these reads. The window closes with both counters read once
the core is idle after the last frame.

A row pair that reaches an idle skip engine spends its shift and load cycles
in mask build before its first issue, so a fill adds up to two fed cycles
without issue (see the Microarchitecture chapter, section Issue). This fill latency is the only bubble
that +test=workload shows. It falls once, at the first row pair of the run,
ahead of the window. The hold stops the lanes with a row pair loaded and
waiting for its slot, so the lanes resume without a fill. The table gives the
counters of +test=workload in sign-off runs signoff-4 and signoff-5.

============================= ============ ============== ==========
Span of +test=workload        FED_CYCLES   LANE_SAMPLES   Ratio
============================= ============ ============== ==========
before the window             4,646        9,288          1.999570
window                        10,836       21,672         2.000000
whole run                     15,482       30,960         1.999742
============================= ============ ============== ==========

LIVE_SAMPLES reaches 30,840 in the whole run (1.991991 a fed cycle). The same
run, hold included, gives the switching activity for the power and IR drop
checks.

Test
----

The block has full scan. Every flop is a scan flop, replaced after the
floorplan, and the chains are stitched by placement after a first global
placement.

======== ========== ====================== ===============================================
Chains   Clock      Ports                  Contents
======== ========== ====================== ===============================================
0 to 6   clk        scan_in[6:0],          every core flop, shared out so that the seven
                    scan_out[6:0]          chains differ in length by at most one flop
7        ring_clk   scan_in[7],            every ring_clk flop
                    scan_out[7]
======== ========== ====================== ===============================================

No chain crosses between clocks, and no chain ends on the first stage of a
synchroniser. The clock gates are sky130_fd_sc_hd__sdlclkp with the test enable
on scan_en, so every gated flop shifts. test_mode bypasses both reset
synchronisers, so that the reset pins control the domains directly during test.
The clocks, resets, scan_en and test_mode are never registered. scan_en drives a
buffer tree from its pin to the scan enables and clock gates.

The SRAMs are not in the chains. Their inputs are driven from scan flops, so
their contents are undefined after a shift.

Floorplan
---------

Outline and size
~~~~~~~~~~~~~~~~

The outline is an L. The northeast corner, one third of the bounding box's
width by one half of its height, is left for the scan converter beside the
block. The notch is kept empty on every layer, with no rows, cells, wires or
supply straps. The die is drawn as the bounding box, and the LEF abstract
declares the L outline.

The core is sized so that cells, taps and macros make 45% of the L-shaped core
area at the floorplan, with the scan netlist. The planning estimate is below.
The floorplan script repeats the sum with the areas of the synthesized scan
netlist.

=========================== =========================================== ============
Item                        Basis                                       Area (mm²)
=========================== =========================================== ============
SRAMs                       9 x 479.78 µm x 397.5 µm                    1.716
scan flops                  about 6,500 at 28 µm² (sdfrtp_1 31.3 µm²,   0.182
                            sdfxtp_1 26.3 µm²)
other cells                 about 30,500 at 8.5 µm²                     0.259
taps                        one tapvpwrvgnd_1 (1.25 µm²) per 28 µm of   0.052
                            row, 1.64% of the rows outside the SRAMs
total                                                                   2.210
=========================== =========================================== ============

With cell area C, macro area M and tap share t = 0.46 / 28 = 0.0164, the L-shaped
core area A satisfies 0.45 A = C + M + t (A - M), so

  A = (C + M (1 - t)) / (0.45 - t) = (0.441 + 1.688) / 0.434 = 4.91 mm²

The bounding box keeps the aspect ratio 2.1 : 2.75 (0.764) and a core margin of
10 µm on each side. With die width w and height h = 0.764 w, the L-shaped core
area is (w - 20 µm)(h - 20 µm) - wh / 6. Setting that to 4.91 mm² and rounding
up to the site (0.46 µm) and row (2.72 µm) grid gives a die of about
2,806 µm x 2,143 µm, within 2% of the planned 2.75 mm x 2.1 mm. The notch then
starts at about x = 1,871 µm and y = 1,072 µm. Each 1,000 cells more or fewer
moves A by about 28,000 µm² (0.6%), or each side of the die by about 8 µm, so the
extra occupancy cells of the loader add about 12 µm to each side.

The macro stack sets a lower bound on the height. The left leg holds four SRAM
rows (4 x 397.5 µm), three channels of at least 60 µm, a 120 µm central channel, a 120 µm
strip under the north pins and two 10 µm margins, 2,030 µm in all. Three SRAMs
side by side with two 90 µm gaps and a 60 µm channel at the west edge need
1,679 µm of the left leg's 1,850 µm core width. Both fit.

Regions
~~~~~~~

Coordinates are in µm from the die's southwest corner and are approximate. The
floorplan script computes them from the synthesized netlist and snaps the SRAMs
to the routing grid.

============================= ============================== =====================================================
Region                        Extent (x, y)                  Contents
============================= ============================== =====================================================
north strip of the left leg   10 to 1,860, 2,013 to 2,133    ring_node, clock and reset entry, slice_loader
                                                             beside the s_axis pins on the upper west edge
upper left leg                130 to 1,180, 1,616 to 2,013   u_bank_even and u_bank_odd side by side (MX), with
                                                             skip_engine and resampler along their south faces
                                                             and east of them
middle of the left leg        695 to 1,175, 1,102 to 1,499   u_class (R0) with the classifier registers at both
                                                             faces, compositor beside it
southern half, west and       70 to 1,689, 70 to 985         six line SRAMs in three columns (one column per
centre                                                       slot, 90 µm apart), even SRAMs north (MX) and odd
                                                             SRAMs south (R0)
central channel               70 to 1,689, 468 to 588        read capture registers of the line SRAMs and the
                                                             warp's read path
lower leg, east end           1,871 to 2,796, 10 to 1,062    warp, frame_writer, m_axi registers, with the
                                                             m_axi pins on the south edge
notch                         1,871 to 2,806, 1,072 to 2,143 empty on every layer
============================= ============================== =====================================================

The warp and frame writer sit in the southeast corner so that the write bus can
move to the east edge of the lower leg in the ECO with short wires.

Macro orientation
~~~~~~~~~~~~~~~~~

The SRAMs are placed in R0, MX, MY or R180 only. Their supply pins are met4
strips along the west and east edges, running north and south, and they must
cross the horizontal met5 straps of the grid. A turn of 90 degrees would lay
them parallel to the straps and leave them unconnected, and would move the
pins to faces that no channel serves.

======================== ======== ========================================================
Instances                Orient   Faces
======================== ======== ========================================================
u_bank_even, u_bank_odd  MX       port 0 (write data, mask, clk0) north to the loader,
                                  port 1 read data south to the resampler
u_class                  R0       port 0 (lane 0 and table writes) south, port 1 north
u_line0_even to          MX       port 1 read data south into the central channel,
u_line2_even                      port 0 north
u_line0_odd to           R0       port 1 read data north into the central channel,
u_line2_odd                       port 0 south
======================== ======== ========================================================

Every face of the SRAM carries signal pins. In R0, port 0 data, mask and clk0
are on the south face, the port 0 address and controls on the west face, port 1
data and clk1 on the north face, and the port 1 address is split between the
north, east and south faces. No SRAM is therefore flush with the core edge, and
every face has a channel of at least 60 µm. Soft placement blockages in the
channel mouths keep logic from filling them.

Pins
~~~~

Signal pins are on met2 on the north and south edges and on met3 on the west
and east edges. The north pins lie on the left leg only, between x = 70 µm and
60 µm short of the notch. The s_axis pins lie on the west edge from 60 µm above
the half height to 60 µm below the top. The m_axi pins lie on the south edge
from two thirds of the width to 60 µm short of the east edge, and in the ECO
revision on the east edge of the lower leg. No pin is placed on the notch's
edges. The integration notes list the pins by edge.

Power grid
----------

The grid has three layers. The met5 straps are the top level's grid and the
block's supply pins (VPWR and VGND). Signals and clocks stay on met1 to met4.

====== =========== ======== ===================================== ======================================
Layer  Direction   Width    Pitch                                 Use
====== =========== ======== ===================================== ======================================
met1   horizontal  0.48 µm  every row (2.72 µm)                   cell rails
met4   vertical    1.6 µm   40 µm for each net, VPWR and VGND     straps to the rails, kept out of the
                            20 µm apart                           SRAMs and their 5 µm halos
met5   horizontal  3.2 µm   60 µm for each net, VPWR and VGND     supply pins, crossing every SRAM and
                            30 µm apart                           its met4 supply strips
====== =========== ======== ===================================== ======================================

The pitches are set by connection. A channel between two SRAMs side by side
keeps about 50 µm of rows between the halos, which at a 40 µm met4 pitch always
holds a strap of each net. At a 60 µm met5 pitch, each met4 supply strip of an
SRAM (388 µm to 395 µm long) is crossed by at least six straps of each net,
wherever the SRAM sits. The met4 straps take about 6 of every 43 met4 tracks.

The static drop limit is 3% on each rail (54 mV at the typical corner's 1.80 V),
with each SRAM counted as 5 mW. The met5 straps are fed along their whole length
as block pins, so the drop inside the block lies in the met4 segments, the
via stacks and the met1 rails. The figures below take 100 mW/mm² in a densely
placed region and are estimates. The sign-off check measures the drop at the
workload's power.

================================================ ============================== ============
Segment                                          Current                        Drop
================================================ ============================== ============
met1 rail between met4 straps (40 µm,            0.15 µA/µm                     < 0.01 mV
0.26 Ω/µm)
met4 strap between met5 straps (60 µm,           2.1 µA/µm                      0.03 mV
0.029 Ω/µm)
met1 to met4 via stack (about 3 Ω)               6 µA                           0.02 mV
met4 to met5 via (2 cuts, 0.19 Ω)                0.13 mA                        0.03 mV
SRAM supply entry (at least 12 crossings of      2.8 mA for each SRAM           0.05 mV
2 cuts each)
================================================ ============================== ============

The block's own drop is therefore far below the limit. The drop of the top
level's grid down to the met5 straps adds to it.

Clock tree
----------

The clk pin sits on the north edge of the left leg above the root of the tree.
A trunk on met4 with a non-default rule (double width and double spacing) runs
about 1.1 mm to four hubs in the middle of the sinks, and one balanced tree
serves the registers, the clock gates and the 18 SRAM clock pins together. The
hubs feed the branches and the three clock gates, and every path has five to
eight cells from the pin. The flow builds this tree itself rather than leaving
it to the tree builder, whose own trees had 12 to 14 levels of about 0.4 ns
each at the slow corner and reached 5.1 ns. The routed tree reaches 2.761 ns at
ss_100C_1v60 in the project's clock check (run signoff-13).

ring_clk has its own small tree for the ring node, rooted at its pin on the
north edge.

================================================= ===================== ===================
Figure                                            Limit                 Corners
================================================= ===================== ===================
clk insertion delay                               at most 3.5 ns        every corner
clk skew                                          at most 0.6 ns        every corner
clk arrival at port registers, from the mean      within 0.38 ns        every corner
ring_clk arrival at port registers, from the mean within 0.5 ns         every corner
clock pin slew                                    at most 150 ps        typical
================================================= ===================== ===================

The sign-off clocks check holds the registers on port paths, at every corner, to
within 3% of the period or 500 ps of the mean clock arrival, since the block has
macros. For clk, 3% of 12.8 ns is 0.384 ns, and the tree is held to the smaller
of the two, 0.38 ns, so that it passes under either reading. For ring_clk, 3% of
50 ns is 1.5 ns, and the smaller figure is 0.5 ns.

The 0.6 ns skew limit alone does not meet this window. A port register at
0.55 ns from the mean meets the skew limit and fails the window. The window
binds the s_axis registers in the west and the m_axi registers in the
southeast, which lie at opposite ends of the block. Because the ECO freezes the
tree, the base tree must already place the m_axi registers, and the leaves that
any moved or added m_axi register will join, within the window.

Budgets
-------

=============================== ========================================= =============================================================
Path or figure                  Budget                                    Basis
=============================== ========================================= =============================================================
blend loop                      about 11.5 ns                             12.8 ns less 0.4 ns uncertainty is 12.4 ns, 11.8 ns at the
                                                                          5% late derate, less about 0.3 ns of derate on the clock
                                                                          paths not shared. It holds clock-to-output, the 8x8
                                                                          multiply, the 12-bit rounded add, the bypass mux and setup.
SRAM read                       6.4 ns from the falling edge              read delay at most 0.48 ns typical, 0.53 ns with the 10%
                                                                          derate, which leaves about 5.9 ns for the wire to the capture
                                                                          register, its setup and the 0.4 ns uncertainty (estimate)
voxel stream ports              5.1 ns outside, 7.7 ns inside             12.8 ns less 5.1 ns. The inside share holds the 0.4 ns
                                                                          uncertainty and up to 0.38 ns of port register offset.
frame-memory ports              5.1 ns outside, 7.7 ns inside             as for the voxel stream
ring ports                      22 ns outside, 28 ns inside               of the 50 ns ring_clk period
crossings                       12.8 ns                                   one core period, without clock latency
cells                           37,000 as placed                          the sum of the unit estimates, against which LANES is set
locked cells figure             74,000                                    twice the estimate, because synthesis settings alone move
                                                                          the count by half. The sign-off size check allows the
                                                                          synthesized netlist 1.5 times this figure, buffers and
                                                                          ties aside.
utilization                     45% at the floorplan                      cells, taps and macros over the L-shaped core, measured by
                                                                          the project's floorplan check
static IR drop                  3% on each rail                           each SRAM counted as 5 mW
=============================== ========================================= =============================================================

The blend cycle also carries the result to the port-0 flops of the line SRAMs,
which sit at the SRAM pins. For the odd SRAMs these pins face the channel along
the south edge.

Timing exceptions
-----------------

Every exception of the constraints and of the sign-off configuration is listed
below. The endpoint counts are those that sign-off's timing audit records for
each constraint line at ss_100C_1v60 (run signoff-13). Their sum over both modes
is the figure excepted_endpoints, 9,610 of the 44,845 endpoints timed in
func. Case analysis, the macro-pin list and the allowed constant outputs are
not counted in that figure; their own extent is given instead.

=========================================== ====== ========== ===================================================================
Exception                                   Mode   Endpoints  Reason
=========================================== ====== ========== ===================================================================
set_case_analysis 0 on scan_en, test_mode   func   n/a        functional mode. Holds the scan muxes of the 9,088 scan flops,
                                                              the bypass of the two reset synchronisers and the test pins of
                                                              the 22 clock gates inactive.
set_case_analysis 1 on scan_en, test_mode   shift  n/a        scan shift. Selects the scan input of every scan flop, opens every
                                                              clock gate and bypasses the reset synchronisers.
set_max_delay 12.8 from rst_n, ring_rst_n   func   6          asynchronous assertion. The resets reach only the first stages
                                                              and the asynchronous pins of the two reset_sync instances.
set_false_path -hold from rst_n, ring_rst_n func   6          as above. An asynchronous input has no hold relation to a clock.
set_max_delay 40.0 from rst_n, ring_rst_n   shift  3,615      test_mode bypasses the synchronisers, so the pins reach the
                                                              asynchronous reset pin of every flop with a reset. Bounded by one
                                                              shift period.
set_false_path -hold from rst_n, ring_rst_n shift  3,615      as above
set_max_delay 12.8 clk to ring_clk          both   212        unrelated clocks. Each crossing is a synchroniser, a held
                                                              handshake word or a Gray pointer, listed under the sign-off
                                                              crossings, and needs its path within one core period.
set_max_delay 12.8 ring_clk to clk          both   380        as above (table queue words, snapshot words, toggles)
set_false_path -hold clk to ring_clk        both   212        unrelated clocks have no hold relation
set_false_path -hold ring_clk to clk        both   380        as above
slew limit of SRAM address and mask pins    both   180 pins   the SRAM view limits addr0, addr1 and wmask0 to 0.04 ns, which no
(sign-off macro_pin list)                                     cell meets. The design holds 1.5 ns and the flow 0.4 ns, from a
                                                              flop beside each pin. Worst slew 0.286 ns (func, ss).
constant outputs (sign-off allow list)      both   12 bits    m_axi_awaddr[2:0], m_axi_awburst, m_axi_awsize and
                                                              m_axi_awlen[7:4] are fixed by the Interface chapter (INCR bursts
                                                              of 8-byte beats, at most 16 beats, 8-byte aligned).
=========================================== ====== ========== ===================================================================

The crossing rows count each of the two modes, so 212 and 380 appear twice in
the sum (1,196 endpoints in func and 8,414 in shift). No other false path,
multicycle path or disabled arc is set.

ECO
---

The top level's next floorplan moves the frame-memory controller east. That
move awaits its owner's approval, so both revisions ship, each with its routed
database, GDS, abstract and timing model.

================================= =================== =====================
Item                              trencher_vr         trencher_vr_eco
================================= =================== =====================
m_axi pins                        south, eastern      east edge of the
                                  third               lower leg
voxel stream budget, outside      5.1 ns              6.4 ns
voxel stream budget, inside       7.7 ns              6.4 ns
frame-memory budget, outside      5.1 ns              6.7 ns
frame-memory budget, inside       7.7 ns              6.1 ns
================================= =================== =====================

The ECO is a script on the routed trencher_vr database. Any RTL or test change
is a patch that make applies to a copy, so the base revision rebuilds unchanged.
The ECO has its own sign-off configuration with the same limits, its own
targets and a frozen table.

The following are frozen: the clock tree (no clock cell added, removed, moved or
resized), the SRAMs, and every pin other than m_axi. At most 4% of instances
may be added, moved or resized. The m_axi port registers and skid buffers are
about 250 flops, well inside that share (4% of the cells alone is about 1,500). New flops join existing clock leaves
and existing scan chains. The ECO revision must meet its budgets with the base
revision's insertion delay and skew.

As built (run signoff-13), the ECO needs no RTL change and adds no flop. The
126 m_axi pins stand on met3 at the east edge, every second track from
y = 60.18 µm to 230.18 µm, in the base revision's south-edge order continued
counter-clockwise round the southeast corner. Each m_axi port buffer is moved
beside its pin, 145 repeaters are added on the longer port nets, and 2 buffers
are resized. Sign-off counts these 273 cells as 0.64% of the base revision's
42,858 placed cells (run signoff-15). The clock tree, the SRAMs and every
other cell keep their places, and 390 nets are rerouted.

Speed grade trencher_vr_90
--------------------------

trencher_vr_90 is the block hardened at 11.1 ns (90 MHz), so that at 2 samples
per fed cycle it renders 180 Msamples/s. It is a level of its own, with its own
build folder and sign-off configuration, and serves the base floorplan with the
write bus on the south edge. No ECO revision of it is built.

The grade keeps everything of trencher_vr but the core clock: pins (clk
included, where the base's tree placed it), outline, macro placement, power
grid, modes, corners, uncertainty, OCV and the ring and scan clocks. The port
budgets stay in ns, because they are the top level's delays on the base
floorplan and do not shrink with the clock.

================================= ================== ==================
Item                              trencher_vr        trencher_vr_90
================================= ================== ==================
clk period, func                  12.8 ns            11.1 ns
voxel stream budget, outside      5.1 ns             5.1 ns
voxel stream budget, inside       7.7 ns             6.0 ns
frame-memory budget, outside      5.1 ns             5.1 ns
frame-memory budget, inside       7.7 ns             6.0 ns
blend loop budget                 about 11.5 ns      about 9.9 ns
port registers from the mean      0.38 ns            0.33 ns
clock insertion delay, skew       3.5 ns, 0.6 ns     3.5 ns, 0.6 ns
================================= ================== ==================

At 11.1 ns the blend loop budget is the period less 0.4 ns of uncertainty, 5%
of OCV and about 0.3 ns of clock derate on the unshared tree. The blend stays
one cycle.

trencher_vr and trencher_vr_eco stay exactly as released, so the grade changes
nothing that they use. Its folder (trencher_vr_90) holds its design file, its
constraints by mode and its flow settings, and would hold its RTL patches.
make copies rtl/ into the grade's build folder and applies those patches, and
the grade's design file lists the copy, so that every check of the grade runs
on the grade's RTL. The flow scripts are shared, and take the grade's
differences through variables that the 78 MHz levels leave unset.

Closure follows this order: synthesis of the adders and multipliers, then a
register stage in feed-forward arithmetic where the function allows it, then
placement. A stage has these hazards.

* A stage between the issue and the blend moves the slot read later by the same
  stage, and carries the lane enables, line slot, pixel and frame parity with
  the data, so that the bypass distances stay 1 to 3.
* The write-back path keeps its depth. A stage after the blend would need
  bypass distances 1 to 4.
* Each stage in the warp's datapath raises its credit limit and output queue by
  one, because a pixel is taken one cycle later after its issue.
* Table writes stay refused while anything of a frame is in a stage.

The warp's rate is measured apart from the throughput figure. The throughput
figure counts fed cycles only, and a slower warp throttles the lanes through
slot availability, which is not counted. make warp-rate measures, for each band
of +test=workload, the pixels that the frame writer takes in the cycles in
which it is ready, and holds it at 1 pixel per cycle (Verification chapter,
section Warp rate).

As built (runs grade-1 to grade-3), the grade needs only the first step.
Synthesis against 11.1 ns builds the blend, the warp's weight products and the
classifier's premultiply with faster adders, and the flow's repair aims at
0.2 ns of setup slack and 0.15 ns of hold slack. No register stage is added, so
the grade's RTL is rtl/ as it stands, its patch list is empty, and none of the
hazards above arises.

Functional ECO f1
-----------------

The f1 revisions add STATUS[3], write error, which reads 1 once a write
response other than OKAY has been taken since rst_n. A STATUS read that shows
the core idle after a frame then also shows whether any write of that frame was
answered with an error. B_ERRORS counts the same responses, but its copy in the
ring domain lags the idle flag by about five status words, so a read of it
could find the core idle with the error still missing. The bit and its behaviour at each reset are
defined in the Interface chapter, section Write error. In trencher_vr,
trencher_vr_eco and trencher_vr_90 STATUS[3] reads 0.

=================== ======================== ===========================
Level               Start database           Limits
=================== ======================== ===========================
trencher_vr_f1      routed trencher_vr       those of trencher_vr
trencher_vr_eco_f1  routed trencher_vr_eco   those of trencher_vr_eco
=================== ======================== ===========================

The released RTL and testbench are not edited. The change to each is a patch
in eco/f1, which make applies to a copy, and the f1 design file lists that
copy, so every check of the f1 revisions runs on the patched sources. The RTL
patch adds exactly three registers to ring_node.

=================== ========= ============ ====================================================
Register            Clock     Reset        Function
=================== ========= ============ ====================================================
write_error         clk       rst_n        sticky flag, set by the registered error step that
                                           also counts B_ERRORS
status_hold[40]     clk       none         field error of the status word, loaded with
                                           write_error beside the idle flag and the count
write_error_copy    ring_clk  ring_rst_n   copy of the field, loaded with each status word as
                                           the idle flag's copy is
=================== ========= ============ ====================================================

STATUS[3] is write_error_copy while the ring domain holds a status word that
arrived after the last reset of either domain, and 0 otherwise. The new field
is the most significant bit of the status word, so status_hold[39:0] and every
other register keep their names and bits. The ECO relies on this, because it
copies only the logic of the changed registers into the routed database. The
status word keeps its crossing scheme (held in the core domain, qualified by
the request and acknowledge).

Metal-only ECO m1
-----------------

The m1 revisions add CTRL[1], hold on write error. With it set, a write error
keeps new frames from starting, so that the driver can find the frame in error
before a later frame writes to frame memory. CTRL[1] is a read-write bit in the
ring domain, reset to 0 by ring_rst_n. While CTRL[1] is 1 and STATUS[3] reads
1, the ring node answers no parameter snapshot, exactly as while CTRL[0] is 0.
The hold uses the same term that a STATUS read returns as bit 3, which is the
ring domain's copy of the write error flag while the status is fresh. A frame
whose snapshot was already answered runs to its end. The hold changes neither
B_ERRORS nor STATUS[3].

A write of CTRL[1] takes effect when its third flit arrives, as a write of
CTRL[0] does. An error response holds new starts within one status word (at
most 2 us), and a snapshot answered in that time starts its frame. rst_n clears
the flag. The hold is off while the ring domain sees the core in reset, and
stays off afterwards because the next status word carries the cleared flag.
ring_rst_n clears CTRL[1]. A table write that arrives while a start is held is
refused, as with CTRL[0] at 0, because the core is not idle while a frame start
waits. In trencher_vr, trencher_vr_eco, trencher_vr_90 and the f1 revisions
CTRL[1] reads 0 and writes to it are ignored, as for every unused bit. The
behaviour at each reset, the timing and the use by a driver are given in the
Interface chapter, section Hold on write error.

=================== ========================== ===========================
Level               Start database             Limits
=================== ========================== ===========================
trencher_vr_m1      routed trencher_vr_f1      those of trencher_vr_f1
trencher_vr_eco_m1  routed trencher_vr_eco_f1  those of trencher_vr_eco_f1
=================== ========================== ===========================

The start databases are rebuilt by make from unchanged scripts and equal those
of release 1.2. The RTL and testbench changes are patches in eco/m1, which make
applies to a copy on top of the f1 patches, so the five earlier levels keep
their sources. The RTL patch adds one register to ring_node.

=================== ========= ============ ====================================================
Register            Clock     Reset        Function
=================== ========= ============ ====================================================
hold_on_error       ring_clk  ring_rst_n   CTRL[1], loaded from bit 1 of a CTRL write as
                                           frame_enable is from bit 0
=================== ========= ============ ====================================================

The snapshot answer takes start_enable in place of frame_enable. start_enable
is frame_enable while the hold is off, and 0 while hold_on_error,
write_error_copy and status_fresh are all 1. A read of CTRL returns
hold_on_error as bit 1. Nothing else in those cones changes, so that the
difference fits the spare cells.

The change is made in the interconnect alone. Every cell of the start database
keeps its place, type and size, filler, decap, taps and unused spares included,
and no cell is added or removed. The gate-level patch is the difference at three
points (the load of CTRL[1], the effective enable in the snapshot answer and the
read-back into ring_out_data[1]), mapped onto the spare cells that f1 placed.
Each spare used keeps its instance name and lies within 300 µm of every net that
it joins. The spare flip-flop becomes hold_on_error. Its clock joins an ungated
ring_clk leaf net, its reset the net that resets frame_enable, and it is
stitched into the ring_clk chain where the chain passes nearest, so that chain
grows by one flop. The loads that the f1 logic placed on the port buffer of
ring_in_valid are moved behind a spare buffer of drive 4, so no port buffer
drives a new load.

Only met1 to met3 and their contacts (mcon, via, via2) change. li1, via3, met4,
via4 and met5 stay as in the start, and every wire of the start stays, on
touched nets too, except where the patch cuts it. The new branches, the clock
branch to the spare flip-flop among them, are routed on met1 to met3. This is an
exception to the flow's clock layers (met3 and met4), taken because met4 is held.
Hold, slew and antenna repairs may use wire and spare buffers and inverters
only, so no diode or delay cell is added. Clock insertion delay and skew stay
within 10 ps of the start's in both modes and at every corner, and the port
registers within 0.38 ns of the mean.

Area derivative trencher_vr_a1
------------------------------

trencher_vr_a1 has the function of trencher_vr_m1: STATUS[3] (write error) and
CTRL[1] (hold on write error), as the Interface chapter defines them for the
m1 revisions. Its RTL is the copy of rtl/ with the f1 and m1 patches that make
builds for trencher_vr_m1, synthesised with the base's script, settings and
constraints; it has no RTL change of its own. Its bench is the locked bench
with the same two patches. It is hardened on its own, with its own floorplan,
placement, spare cells, clock tree and routing, and is signed off against the
limits of trencher_vr with a die area of at most 4,500,000 µm² and a size ratio
of 1.0 (74,000 cells as a hard ceiling).

============================== ========================================================
Item                           trencher_vr_a1
============================== ========================================================
outline                        an L whose northeast notch keeps trencher_vr's size,
                               937.48 µm wide and 1,074.40 µm high; the bounding box
                               at most 4,500,000 µm², about 65% over the L-shaped core
                               at the floorplan (cells, taps and macros)
macros                         the nine SRAMs in R0, MX, MY or R180, none flush with the
                               core edge, no channel narrower than 52 µm
pins                           on trencher_vr's edges, in its order along each edge
budgets                        5.1 ns outside, ring 22 ns, as trencher_vr
supply                         met1 rails, met4 straps, met5 straps at the top level's
                               pitch and offset from the die's southwest corner, short
                               of the notch; static drop at most 3% on each rail
clocks                         12.8 ns at ss with 5% OCV and 0.4 ns uncertainty; skew at
                               most 0.6 ns, insertion at most 3.5 ns, port registers
                               within 0.38 ns of the mean, every corner, both modes
spares                         f1's cluster kinds, ties and protection, placed after
                               placement and scan stitching and before the clock tree,
                               every register within 250 µm of a cluster, about 1 to 2%
                               of the placed cells
scan                           the chains of trencher_vr, CTRL[1]'s register on the
                               ring_clk chain, lengths within one flop in each domain
port buffers                   no input port's first cell loaded more than the worst
                               port buffer of trencher_vr (255.9 fF at ss); a port
                               buffer net longer than 1,000 µm gets a repeater half
                               way, in the spare stage
============================== ========================================================

The Integration chapter, section Area derivative trencher_vr_a1, gives the
outline, pin coordinates and straps as built.


Power revision trencher_vr_p1
-----------------------------

trencher_vr_p1 has the function of trencher_vr_a1, which is that of
trencher_vr_m1, on trencher_vr_a1's outline, notch, pins, macro placement,
grid and spare stage. Its RTL is the m1-patched copy with two patches of its
own, trencher_vr_p1/sram_gates.patch and trencher_vr_p1/register_gates.patch,
which add clock gates and nothing else: each gate stands in place of a
feedback multiplexer or beside an SRAM chip select. Its bench is the m1 bench,
unchanged, and its power is taken on the same workload. It is signed off
against the limits of trencher_vr_a1 and a power of at most 110.0 mW.

============================== ========================================================
Item                           trencher_vr_p1
============================== ========================================================
power                          at most 110.0 mW on +test=workload, func mode at 12.8 ns,
                               tt_025C_1v80, SRAMs at 5 mW each
outline                        trencher_vr_a1's die, 2,110.02 x 2,118.88 µm, from its
                               floorplan; the revision's smaller netlist is not allowed
                               to narrow it
SRAM ports                     a clock gate on each port, enabled by the port's chip
                               select, so that a port is clocked only in a cycle that
                               reads or writes it
register gates                 a gate on each register group of at least 8 flip-flops
                               that loads in less than about half of the workload's
                               cycles, its enable from flip-flops or a few gates after
                               them, never from a port
reset                          every new gate open while its domain's synchronised
                               reset is asserted
scan                           every gate's test enable on scan_en, so that every
                               flip-flop shifts
clock tree                     each gate beside its registers, its clock pin on a hub's
                               net, no gate behind another gate; skew, insertion and
                               port registers as trencher_vr_a1
recovery                       after the tree and on the global routes, cells that the
                               repair inserted or sized up may be sized down where the
                               slow corner keeps its worst slack; every cell on a port's
                               net, the scan_en and test_mode trees, spares, repeaters
                               and the clock tree are kept
shift repair                   on the global routes, after recovery and hold repair,
                               setup under the shift constraints at the slow corner to
                               trencher_vr_a1's shift slack and 0.5 ns more, because
                               ring_clk has 40 ns in shift and 50 ns in function
============================== ========================================================

Clock gates
~~~~~~~~~~~

Every gate is a clock_gate (sdlclkp, sized to sdlclkp_4 by the tree) on clk.
Its enable is the load condition of its registers, or the port's chip select
for an SRAM, ORed with the inverted synchronised reset. Shares are the enabled
clk cycles of the workload, from the revision's duty run (``make duty-p1``).

======================================== ====== ======= ===================================================== ===========
Gate                                     Gates  Flops   Enable besides reset                                  Share
======================================== ====== ======= ===================================================== ===========
u_<SRAM>.u_gate0, u_gate1 (wrapper)      18     9 SRAMs !csb0, !csb1                                          28 to 72%
u_frame_writer.beat_gate[k]              14     938     pixel_take && beat_write == k                         0.82%
u_frame_writer.u_skid_gate               1      67      beat_pop                                              3.96%
u_frame_writer.u_burst_gate              1      33      pixel_take                                            7.63%
u_warp.queue_gate[k]                     8      264     across_valid && queue_write[2:0] == k                 1.21%
u_warp.u_row_gate                        1      54      state == STATE_SETUP                                  0.41%
u_warp.u_pixel_gate                      1      34      state == STATE_SETUP || issue                         7.75%
u_warp.u_word_gate                       1      30      state == STATE_SETUP || pixel_take                    7.75%
u_warp.u_request_gate                    1      24      issue                                                 7.63%
u_warp.u_data_gate                       1      32      queue_pop                                             7.63%
u_skip_engine.u_live_gate                1      512     load                                                  0.85%
u_skip_engine.u_staged_gate              1      512     fill                                                  0.85%
u_skip_engine.u_ahead_gate               1      58      load || (advance && work_single)                      5.25%
u_slice_loader.queue_gate[k]             3      225     input_valid && queue_write == k                       9.55%
u_slice_loader.u_run_gate                1      12      descriptor_take                                       1.40%
u_slice_loader.rowpair_gate[k]           4      84      header_accept && load_slot == k                       0.44%
u_slice_loader.occupancy_slot[s]         16     2,048   occupancy_clear[s] || (occupancy_select[s][r]         1.92 to
.occupancy_row[r].occupancy_half[h]                     && write_group[5] == h)                               4.84%
u_line_buffer.clear_gate[k]              3      24      clearing[k]                                           13.21%
u_classifier.u_table_gate                1      32      table_write_valid                                     1.51%
u_ring_node.u_entry_gate                 1      40      table_pop                                             1.51%
u_ring_node.bank[k] (m1)                 2      328     snapshot_taken && frame_start_parity != k             0.31%
u_ring_node.u_status_gate (m1)           1      39      status_send, not opened in reset                      8.50%
======================================== ====== ======= ===================================================== ===========

The SRAM shares are those of the duty table in the Verification chapter. The
occupancy bits have no load enable in the RTL: a bit is set by a write of its
slot, row and group and cleared with its slot, so a half of a slot's row can
change only in a cycle that clears the slot or writes that half, and that
condition is the gate's enable. The status gate is m1's and stays as it is:
status_hold has no reset, and opening its gate in reset would change the word
while the ring domain may be reading it. The ring_clk gates are m1's.

An enable is timed to its gate's clock pin, which sits on a hub's net at about
1.6 to 1.9 ns at ss, against 2.7 to 3.2 ns at the flip-flops, so an enable has
1 to 1.5 ns less than its registers' data and must also meet the gate's setup.
Every enable comes from flip-flops through a few gates. The m_axi ready inputs
drive the load enables of the m_axi registers directly, so those registers
keep their multiplexers. The least enable slack at ss is 1.122 ns
(``make LEVEL=trencher_vr_p1 gate-enables``, run signoff-15).

Groups left ungated
~~~~~~~~~~~~~~~~~~~

============== ======================================== ====== ========== ================================
Unit           Registers                                Bits   Share      Reason
============== ======================================== ====== ========== ================================
u_frame_writer m_axi_wdata, wlast, wstrb, wvalid        74     95.4%      busy, enable from m_axi_wready
u_frame_writer aw_start, aw_length, m_axi_awvalid       34     95.5%      busy, enable from m_axi_awready
u_frame_writer aw_skid_start, aw_skid_length            33     0.00%      enable from m_axi_awready
u_classifier   class_addr0, class_addr1                 8 + 8  72.2%      busy
u_resampler    bank_even_addr1, bank_odd_addr1          16     71.0%      busy
u_skip_engine  work_lane0, work_lane1, work_single      33     71.0%      busy
u_slice_loader bank addresses, masks and bytes          56     51.7%      busy
u_ring_node    lane_pairs, fed_cycles                   31, 32 71.0%      busy counters
u_ring_node    b_errors, frames_done, b_responses       32 x3  0 to 0.2%  counters without a load enable
u_skip_engine  opaque                                   512    -          set and cleared bit by bit
============== ======================================== ====== ========== ================================

Inside a gated group, synthesis could gate a narrower enable again (the
lower halves of the frame writer's beats, burst_start). Those stay
multiplexers, because a gate behind another gate is not allowed.


Wide derivative trencher_vr_w1
------------------------------

trencher_vr_w1 renders volumes whose rows hold up to 512 samples (columns 0 to
511), spread by the shear over intermediate scanlines of up to 1,024 pixels (0
to 1,023). It has the function of trencher_vr_p1, with STATUS[3], CTRL[1] and
the clock gates as there, and takes trencher_vr's slot at the top level: its
outline, notch, pins and their coordinates, power grid and port budgets. Each
voxel bank and each line SRAM is doubled on the kit's 2 KB macro
(sky130_sram_2kbyte_1rw1r_32x512_8), and the classification table stays on the
1 KB macro.

Its RTL is the p1-patched copy with the derivative's patches from
trencher_vr_w1/, and its bench is the locked bench with the f1 and m1 patches
and a patch of its own, on a copy. The header's shift field, the descriptor's
first and last fields and SCREEN's width and x0 each gain a bit. The
Interface chapter, section Wide derivative trencher_vr_w1, gives those layouts
beside the base's. Every other field, register address, port and protocol is
unchanged. The reference model takes the row length and the scanline width as
parameters and gives the released levels' data unchanged (run model-w1).

The high-resolution console's top level keeps trencher_vr's floorplan, with
the write bus on the south edge, so only that pin revision of the derivative
is built. An east-edge variant would be a pin ECO of the routed
trencher_vr_w1 database, as trencher_vr_eco is of trencher_vr.

It is signed off against the limits of trencher_vr, with a die area of at most
6,050,000 µm², 110,000 cells as a hard ceiling (size ratio 1.0), each 2 KB SRAM
counted at 7.2 mW and the table at 5 mW, and at least 2.0 lane samples per
cycle while fed.

============================== ========================================================
Item                           trencher_vr_w1
============================== ========================================================
rows and scanlines             columns 0 to 511, 64 groups of 8 a row; pixels 0 to
                               1,023; shift from -1,024 to 1,023
throughput                     at least 2.0 lane samples per cycle while fed, and one
                               warp pixel per ready cycle, on the derivative's workload
outline                        trencher_vr's die, 2,813.36 x 2,148.80 µm
                               (6,045,348 µm²), notch 937.48 x 1,074.40 µm, and its
                               pins at their coordinates
macros                         eight 2 KB SRAMs and the table in R0, MX, MY or R180,
                               none flush with the core edge, no channel narrower than
                               the rows that a met4 strap of each net crosses (about
                               52 µm)
floorplan                      the loader and banks under the s_axis and ring pins, the
                               occupancy store south of the bank row beside the skip
                               engine and the resampler, the line SRAMs around the
                               compositor, the warp and frame writer beside the m_axi
                               pins; a partial placement blockage at each macro corner
                               where the channels' wires turn
supply                         trencher_vr's grid; static drop at most 3% on each rail
clocks                         12.8 ns at ss with 5% OCV and 0.4 ns uncertainty; skew at
                               most 0.6 ns, insertion at most 3.5 ns, port registers
                               within 0.38 ns of the mean, every corner, both modes;
                               p1's gates on hubs, ungated sinks about 2.9 ns at ss and
                               gated branches within about 0.45 ns of them
scan                           full scan with the chains of trencher_vr_p1, lengths
                               within one flop in each domain
spares                         f1's kinds in a stage of their own after stitching and
                               before the tree, every register within 250 µm of a
                               cluster
routing                        met1 to met4, detailed routing from a global route with
                               no overflow against the adjusted capacity
============================== ========================================================

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ======================================= ================== ======================
Instances                   Contents                                Wrapper            Macro
=========================== ======================================= ================== ======================
u_bank_even, u_bank_odd     even and odd words of four row-pair     sram_512x32        2 KB, 683.1 x 416.54 µm
                            slots, 128 words a slot
u_class                     256 classification entries              sram_256x32        1 KB, as trencher_vr
u_line0_even to             three scanline slots of 1,024 pixels,   sram_512x32        2 KB
u_line2_odd (six)           even and odd pixels, 512 words each
=========================== ======================================= ================== ======================

sram_512x32 has the ports of sram_256x32 with a 9-bit address and the same two
port clock gates. A freed scanline slot is cleared in 512 cycles. The 2 KB
macro has the ports and the typical-only Liberty of the 1 KB macro at twice
the depth. Port 0's data pins (din0, dout0, wmask0) lie on its south face and
its address, chip select, write enable and clock on its west edge. Port 1's
dout1 lies on the north face, its clock near the northeast corner and its nine
address pins on the east, north and south edges. A port takes 13.81 pJ on each
clock edge against 9.59 pJ, which is the reason for the 7.2 mW at which each
2 KB macro is counted. Its read data comes 0.383 to 0.529 ns after the falling
edge, inside the half cycle.

Units of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

============== ================================================================ =========== ===========
Module         Change                                                           Estimate    Synthesis
============== ================================================================ =========== ===========
slice_loader   occupancy of 4,096 bits, 1,024 a slot, under 32 gates of 128;    11,000      10,612
               bank addresses of 9 bits; a dense row pair written in 256 cycles
skip_engine    opaque mask of 1,024 bits, pair mask of 512 bits, live mask      24,000      24,086
               from 1,024 occupancy bits under an 11-bit shift; the mask built
               in two levels, the next non-empty group found a cycle ahead, one
               pair a cycle; the staged and live masks under 8 gates each
resampler      one more address and pixel position bit; a slot's 1,024          4,000       3,994
               occupancy bits for each lane sample
classifier     one more pair bit carried down the pipeline                      1,200       1,141
compositor     one more pixel position bit                                      2,600       2,433
line_buffer    one more address bit; a slot cleared in 512 cycles               1,700       1,562
warp           one more address and scanline position bit                       3,800       3,089
frame_writer   none: pixel addresses are already 32 bits                        3,500       3,312
ring_node      SCREEN's width and x0 of 11 bits                                 2,900       2,805
top, resets    sram_512x32 on eight SRAMs                                       100         85
total                                                                           about       53,119
                                                                                55,000
============== ================================================================ =========== ===========

The estimates start from trencher_vr's first synthesis by unit (run synth-2,
36,233 cells), in which the loader took 6,051 cells and the skip engine 12,387.
Both scale with their masks, which double. The other units gain one address or
position bit, which adds a few percent. The first synthesis of the
derivative's RTL gave 53,864 cells (run w1-1), and the synthesis column is
that of its RTL with the skip engine's masks under 8 gates each (run w1-2).
The resampler came in a third over the first estimate of 3,000, because it
selects a slot's 1,024 occupancy bits for each lane sample, and its estimate
is now 4,000. Every other unit lies within 20% of its estimate. At 53,864
cells the outline was filled to 64.18% at the floorplan, where 66% was
planned.

A dense row pair of 512 columns is 128 data beats, written in 256 loader cycles
as the base writes 64 beats in 128, and it takes about 257 pair issues at two
samples a cycle, so the loader and the lanes stay matched as in the base (131
against 129). The next row pair's mask is built while the current one drains.
