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
+test=workload              several frames of mostly dense runs with the lanes always fed. It prints
                            FIGURE samples_per_cycle and FIGURE live_samples_per_cycle from the
                            counters read over the ring, and FIGURE cycles, and gives the activity
                            for the power and IR drop checks.
+test=dense_sparse          dense and very sparse row pairs, with the loader's cycle count following
                            the run lengths
+test=scanline_boundary     the same pixel live in the last slice of scanline j and the first slice of
                            j+1, issued on consecutive cycles, many slices per scanline, and pixels
                            returning on the next cycle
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
in control logic (run of commit "Bench catches six more mutants"). Two
survivors are left, and neither can be shown at the ports.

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
                                    state encoding.
=================================== =====================================================================

The table_writes run drops the core clock to 400 ns around one frame start, so
that several table writes are still queued when the snapshot is answered. At
78 MHz the queue is emptied in about five core cycles, far faster than writes
arrive over the ring, and the drain ahead of the first pixel would otherwise
never be exercised. The frames run also sends 130 frames of one header-only
row pair to take the snapshot counter past bit 6.

The bench checks opaque skipping only in bulk (at least a quarter of the
skippable lane samples must be skipped), so a single wrongly skipped or
issued opaque pair is caught by the image only when it changes a pixel. Unknown
values are checked in the four-state simulator runs, not in Verilator.
