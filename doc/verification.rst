Verification
============

The self-checking testbench in tb/ drives the block at its ports and compares
every frame-memory write, every burst and the counters with the results of the
reference model in model/. The testbench and the model are both written from
the Interface chapter. The test inputs of each run are in tests/cases/NAME/,
written by the model's case generator (python3 model/generate_cases.py, from
the repository root) with fixed seeds. A run is chosen with +test=NAME.

Bench runs
----------

=========================== ==========================================================================
Run                         Covers
=========================== ==========================================================================
+test=workload              five frames of mostly dense runs with the lanes always fed. It prints
                            FIGURE sustained_samples_per_cycle, FIGURE samples_per_cycle and
                            FIGURE live_samples_per_cycle from the counters read over the ring, with
                            the frame-memory write channels held once so that the window opens with
                            the lanes stopped (see the Specification chapter, section Throughput).
                            It also prints FIGURE cycles and gives the activity for the power and
                            IR drop checks.
+test=dense_sparse          dense and very sparse row pairs, with the loader's cycle count following
                            the run lengths
+test=scanline_boundary     the same pixel live in the last slice of scanline j and the first slice of
                            j+1, issued on consecutive cycles, many slices per scanline, and pixels
                            returning on the next cycle, then the spaced part, which counts opaque
                            skipping exactly
+test=frames                three or more back-to-back frames with different FRAME_BASE, warp and
                            threshold, including a frame of one scanline
+test=backpressure          random AWREADY, WREADY and TVALID patterns and late B responses, rows at
                            odd x0, bursts starting 8 bytes below a 4 KB boundary, a 512-pixel row
+test=error_response        SLVERR and DECERR responses on some bursts, which are counted while the
                            frame goes on
+test=table_writes          table writes during a frame and at its start (refused and counted), and
                            between frames (applied to the next frame)
+test=core_reset            rst_n alone in mid-burst and mid-row, then a stream beat in the first
                            cycle after the reset ends
+test=ring_reset            ring_rst_n alone during a table write and during a snapshot, then a packet
                            in the first ring cycle after the reset ends
+test=both_resets           both resets together at the minimum length of 16 ring_clk cycles, from a
                            random start state and at each cycle of a transfer between clocks
+test=edges                 isolated voxels at odd offsets with a table entry 0 that is not
                            transparent, warp source pixels at -1 and 512, and a mirrored view whose
                            first screen pixel maps to intermediate pixel 511
+test=odd_runs              runs with odd first and even last columns, in slots whose earlier row pair
                            stored the neighbouring column
=========================== ==========================================================================

All twelve runs together take less than 40 s in Verilator. Every run also
checks the whole frame-memory image against the model, so the cleared-slot and
alpha rules are covered by all of them.

Opaque skipping
---------------

The opaque mask follows the write-back by several cycles, so in most runs the
testbench checks opaque skipping in bulk. LANE_SAMPLES and LIVE_SAMPLES must lie
between the model's bounds, and at least a quarter of the lane samples of
opaque pixels must be skipped. A single pair skipped or issued wrongly is
caught there only when it changes a pixel.

+test=scanline_boundary ends with a spaced part that counts exactly. With the
core idle after the first part, the testbench reads LANE_SAMPLES and
LIVE_SAMPLES, loads the part's table, and sends its stream with a gap of 600
cycles after the last beat of every row pair. A row pair issues at most 256
pairs, and its last opaque report reaches the skip engine within 13 cycles of
its last issue, so each row pair is built with the reports of every earlier row
pair of its scanline in the mask. Once the core is idle again, both counters
must have risen by exactly the counts in expected_samples_spaced.hex, which the
model derives from that rule. A pair issued or skipped wrongly moves
LANE_SAMPLES by 2. The part skips 192 of its 637 live pairs, 63 of them with one
live pixel, and issues 95 pairs in which one live pixel is already opaque.

make test-opaque-count runs the scanline_boundary run in the simulator twice. As
generated it must pass. With +opaque_count_offset=1, which shifts the expected
lane samples by one, it must fail with the opaque count as its only error.

Warp rate
---------

The warp issues line-buffer reads for one screen pixel per cycle while fewer
than 8 pixels are outstanding, and the frame writer takes each pixel 8 cycles
after its issue. The bench's throughput figure counts lane samples and does not
show a warp that falls below that rate, so the rate is measured apart, in
+test=workload.

A monitor (tests/warp_rate/warp_monitor.sv) is bound into the warp and watches
its pixel_valid, pixel_ready and pixel_row_last ports. A band runs from its
first pixel take to the take with pixel_row_last. Its rate is the number of
pixel takes divided by the cycles of that span in which pixel_ready was high,
so frame-memory back-pressure is not counted against the warp. Every band of at
least 16 pixels must reach 1 pixel per ready cycle. The script reports the
lowest band rate and the overall rate of all bands, and it fails when the lowest
rate is below 1, when the run does not end in BENCH PASS, or when the monitor's
lines are missing or cannot be read.

make warp-rate runs scripts/warp_rate.py on the design file of the level that
make builds, at that level's clock, and writes to build/warp_rate/<level>.
make LEVEL=trencher_vr_90 warp-rate runs it on the grade's copy of the RTL at
11.1 ns. make test-warp-rate runs the script on a copy of the RTL whose warp
issues only while fewer than 7 pixels are outstanding, which gives 7 pixels
every 8 cycles, and it must fail on the rate.

=============================== ====== ======= ============ ======== =======
Run                             Bands  Pixels  Ready cycles Min rate Overall
=============================== ====== ======= ============ ======== =======
trencher_vr, 12.8 ns            25     1600    1600         1.0000   1.0000
trencher_vr_90, 11.1 ns         25     1600    1600         1.0000   1.0000
copy with 7 credits, 12.8 ns    25     1600    1824         0.8767   0.8772
=============================== ====== ======= ============ ======== =======

The three rows come from make warp-rate, make LEVEL=trencher_vr_90 warp-rate
and make test-warp-rate on d9a66a4, whose figures equal those of the first runs
on 79b4363. Every band of the
workload has 64 pixels. In band 5 the write channels are held for the
throughput window, and pixel_ready is low for 985 of the band's 1049 cycles,
yet the band takes its 64 pixels in 64 ready cycles. The grade's RTL equals
trencher_vr's, so its rate can differ only through the clock period, which the
bench uses for its own timing.

Assertions
----------

The RTL carries assertions that every run evaluates. Two of them hold the rule
of the Design review chapter, R2-3, at each warp read of a scanline slot, for
all three slots.

======================================== ================================================================
Assertion                                Rule
======================================== ================================================================
trencher_vr, g_writeback_check[0 to 2]   The warp reads no slot while a pair issued to it waits for its
                                         write-back. A count per slot rises with every pair issued with
                                         a lane enabled and falls with its write-back request, and the
                                         write is taken as pending one cycle longer, until it reaches
                                         the SRAM. Only the assertion reads the count, and the netlist
                                         of synthesis is the same with it as without it.
line_buffer, g_band_read_check[0 to 2]   The warp reads only slots marked finished.
======================================== ================================================================

In all twelve runs the first warp read of a band comes at least 7 cycles after
the last write-back request to its slots, where the rule needs 2. A slot
offered to the warp up to 5 cycles early therefore still keeps the rule. The
assertions were shown to fire on two broken copies of the line buffer.

=============================================== ==================================================
Broken copy                                     First failure
=============================================== ==================================================
slot 2 never marked finished                    g_band_read_check[2], warp reads slot 2 that is
                                                not finished
slot 2 offered to the warp as the bottom of a   g_writeback_check[2] with 5 write-backs pending,
band while it is still current                  and g_band_read_check[2], in the same cycle
=============================================== ==================================================

Other checks
------------

=================================== =====================================================================
Check                               Covers
=================================== =====================================================================
scan shift simulation               a pattern shifted through each of the eight chains in shift mode
four-state reset simulation         no control output is unknown after either reset (the simulator,
                                    four-state)
floorplan check                     utilization on the L, the empty notch, channels of at least 60 µm,
                                    pin edges, SRAM orientations, routing layers, scan flops and chains
equivalence                         the last netlist of the flow against the RTL, with scan_en held at 0
sign-off                            function, logic, layout, timing and decks, as configured in
                                    signoff/ for each revision
=================================== =====================================================================

The design review's findings and the run that covers each are listed in the
Design review chapter.

Mutants and known weaknesses
----------------------------

Sign-off's mutant draw catches 29 of 30 mutants over all modules and 19 of 20
in control logic, the same figures as before the write-back assertions were
added. Two survivors are left, and neither can be shown at the ports.

=================================== =====================================================================
Survivor                            Reason it survives
=================================== =====================================================================
resampler capture_valid without     The internal core reset lasts at least two clock edges after rst_n
reset                               rises, and capture_valid loads the held-low read_valid at those
                                    edges, so it is known before any of its loads leave reset. Only a
                                    reset shorter than one core period with test_mode high would show
                                    it, which the specification's minimum reset length excludes.
line_buffer slot 2 never marked     The line buffer reads a slot's state only as clearing or ready, and
finished                            both current and finished leave only when the slot is freed, so a
                                    slot left in current behaves exactly like one marked finished. The
                                    proof in sign-off runs out of time without an invariant on the
                                    state encoding. The assertion g_band_read_check[2] fails on this
                                    mutant at the first warp read of slot 2, but sign-off simulates
                                    mutants without assertions.
=================================== =====================================================================

The table_writes run drops the core clock to 400 ns around one frame start, so
that several table writes are still queued when the snapshot is answered. At
78 MHz the queue is emptied in about five core cycles, far faster than writes
arrive over the ring, and the drain ahead of the first pixel would otherwise
never be exercised. The frames run also sends 130 frames of one header-only
row pair to take the snapshot counter past bit 6.

Opaque skipping is counted exactly only in the spaced part of
+test=scanline_boundary. A pair skipped or issued wrongly only while row pairs
follow each other closely, with reports still on their way, is caught only by
the bulk bounds or the image. Unknown values are checked in the four-state
simulator runs, not in Verilator.
