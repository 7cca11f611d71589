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

Framing and ring-reset runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five more runs of the bench check the framing rules, the beat costs after a
source gap and STATUS[1] after a ring reset. They read their cases from
tests/cases_mend. Sign-off's bench check takes at most twelve runs, so they are
not in its list. make mend-tests runs them on the copies of trencher_vr, the f1
and m1 revisions and trencher_vr_p1, where each must pass, and make
test-mend-tests on the RTL as released, where each must fail with the error
given.

=================== ===================================================== =====================================================
Run                 Covers                                                First error on the RTL as released
=================== ===================================================== =====================================================
framing_gap         one-beat packets between frames, with TDATA[18] set   frame memory: burst 1 at 0x38000000, AWLEN 11,
                    and with TUSER = 2, which must change nothing         expected 0x38001000
framing_runs        a packet of runs between frames, dropped at one cycle dropped beat 61 taken in cycle 5677, against cycle
                    a beat, and a frame after it from cleared words       5676 for a loader at the stated costs
framing_inner       TUSER[0] on every header of one frame: one snapshot,  data beat 16 taken in cycle 5132, against cycle
                    no stall, the frame done                              5116
source_gap          runs with one cycle of TVALID low before a beat,      data beat 7 taken in cycle 5104, against cycle 5103
                    every beat timed against the stated costs
ring_reset_flight   two frames held by AWREADY and WREADY across a ring   STATUS 00000104 while the frame answered after the
                    reset, then a third, STATUS read while it runs        ring reset is in flight
=================== ===================================================== =====================================================

Each run also checks the frame-memory image against the model. The paced runs
time every beat from one that follows at least 200 cycles without TVALID up to
the next header of a frame's row pair. On the RTL as released, the first
framing_gap packet also fires the line buffer's assertion that a band spans two
frames. The runs use the base geometry only, so trencher_vr_w1 has no such
runs.

Write error in the f1 revisions
-------------------------------

The f1 revisions run the testbench with the bench patch of eco/f1, which checks
STATUS[3] against the Interface chapter, section Write error. The twelve runs
keep their names and plusargs. The ring model takes bit 3 as a used bit of
STATUS, and the frame-memory model gains a mode that answers only the last
burst of a case with SLVERR.

=========================================== ===================== ==========================================
Check                                       Runs                  Passes when
=========================================== ===================== ==========================================
every STATUS read with no error response    all                   STATUS[3] = 0
taken since rst_n last rose
every STATUS read more than 2.2 us after    error_response        STATUS[3] = 1
the first error response and after the
last ring reset, with rst_n high
first STATUS read that shows the core idle  all but workload and  STATUS[3] = 1 if an error response was
after the last response of a case, which    ring_reset            taken since rst_n, else 0
is held back until STATUS shows the core
busy
STATUS read 400 ns into a core reset        error_response        STATUS[3] = 0 and STATUS[2] = 0
STATUS read whose header arrives in the     error_response        STATUS[3] = 0 and STATUS[0] = 0
first ring cycle after a ring reset
the reads that follow, with the core idle   error_response        STATUS[3] = STATUS[0], both 1 within
since an error                                                    2.2 us
STATUS 2.2 us after a later core reset      error_response        STATUS[3:0] = 0101
=========================================== ===================== ==========================================

+test=error_response first runs its case with SLVERR and DECERR on every third
burst, as in the released testbench. It then resets the core three times and
runs the case again after each reset with only its last burst answered SLVERR.
That response is held back until STATUS has shown the core busy with STATUS[3]
at 0, and the first STATUS read that then shows the core idle must show
STATUS[3]. The case is run three times because the status words reach the ring
domain at a phase that the testbench does not set. A ring reset alone and a
last core reset close the run.

make test-write-error applies each patch in tests/f1/ over the patched copy
and runs +test=error_response on it, which must fail with the error line given
in the table.

=========================== ================================================ ==============================================================
Copy (tests/f1/)            Change                                           Error line
=========================== ================================================ ==============================================================
late_flag                   STATUS[3] taken from the ring copy of B_ERRORS   STATUS ... as the core turns idle after the last response,
                                                                             expected write error 1
flag_two_cycles_late        the write error flag set two cycles late         STATUS ... is the first to show the core idle after the last
                                                                             response, given at sweep offset N, and misses the write error
=========================== ================================================ ==============================================================

Over 24 seeds the late_flag copy failed at the first idle STATUS in every
seed, in the first pass in 17, the second in 5 and the third in 2.

Sign-off's mutant draw on the f1 copy catches 29 of 30 mutants and 19 of 20 in
control logic, with the two survivors listed under Mutants and known
weaknesses, and none of its mutants falls in the new lines. The changes below were therefore made by hand
to the f1 copy of ring_node.

=============================================== ===============================================================
Change                                          Result
=============================================== ===============================================================
write_error stuck at 0, or ANDed with its step  error_response fails, STATUS[3] missing 2.2 us after an error
write_error stuck at 1, or set on no error      all twelve runs fail, STATUS[3] with no error given
field error stuck at 0                          error_response fails
field error inverted                            all twelve runs fail
write_error_copy stuck at 1, or loaded inverted all twelve runs fail
STATUS[3] stuck at 0                            error_response fails
STATUS[3] without status_fresh                  error_response fails, STATUS[3] read during a core reset
write_error without its reset                   error_response fails in Verilator, STATUS[3] after a core reset
                                                with no error since, and every run fails in four states
write_error_copy without its reset              passes. STATUS[3] reads the copy only once a status word has
                                                loaded it, so the change cannot be seen.
STATUS[3] from the ring copy of B_ERRORS        error_response fails at the first idle STATUS
flag set one cycle later (from b_errors)        passes, and meets the rule
flag set two cycles later                       error_response fails in the sweep, at offset 3 on 22 of 24
                                                seeds and offset 2 on 2
=============================================== ===============================================================

The flag is set one cycle before the idle term changes, so a flag one cycle
late still meets the rule. A flag two cycles late breaks it only when a status
word is loaded in that very cycle. A status word is loaded every 150 ns (three
ring_clk cycles, about 12 core cycles), at a phase that the testbench does not
set, so the passes above meet that cycle only by chance. The run therefore
ends with a sweep of 13 passes. Each pass resets the core and releases it at a
rising edge of ring_clk a whole number of 32-cycle periods after a fixed
origin, where both clocks have the same phase (32 ring_clk cycles are 125 core
cycles), so the status words are loaded in the same cycles in every pass. The
last response of the case is held and then given a fixed number of cycles
after the release plus the pass number, so the 13 passes cover every cycle of
one status word. Thirty back-to-back STATUS reads, sent from 40 cycles before the
response, see every status word that reaches the ring domain, and the first of
them that shows the core idle must show STATUS[3].

The unchanged f1 copy passes the sweep on seeds 1 to 24 in the simulator and
1 to 6 in Verilator. The sweep takes +test=error_response from about 0.2 s to
0.6 s in Verilator.

Hold on write error in the m1 revisions
---------------------------------------

The m1 revisions (trencher_vr_m1 and trencher_vr_eco_m1) run the testbench
with the bench patch of eco/f1 and the bench patch of eco/m1 on top of it,
against the RTL with both RTL patches (make m1-source, into build/m1/source).
The checks follow the Interface chapter, section Hold on write error. Both
levels use the same copy, and each runs the same twelve runs with their names
and plusargs, so the run count per level stays at twelve.

The ring model takes CTRL[1] as a used bit of CTRL. Every CTRL read in every
run is therefore compared with both bits of the last write, and with 0 after a
ring reset. The register probe at the start of each run writes CTRL =
0xFFFFFFFF and must read 3 back.

Every run that starts its frames through the common frame loop writes CTRL = 3
at its first frame, so that CTRL[1] is 1 with no error response given. These
are all runs except error_response, table_writes and ring_reset. Their frames
must then pass every check that they pass with CTRL = 1. The f1 parts of
+test=error_response keep CTRL = 1, so the f1 behaviour is checked with
CTRL[1] at 0, unchanged.

+test=error_response then runs the hold part, with no stream gaps, in the
order below.

================= ============================================================ ===================================================
Step              Sequence                                                     Passes when
================= ============================================================ ===================================================
read-back         CTRL = 2 written and read                                    CTRL reads 2
no error          core reset, CTRL = 3 and the registers of frame 0 written,   a snapshot is answered within 5 us, and the case
                  a second core reset with the header of frame 0 waiting,      passes every check of its run (image, bursts,
                  released at a fixed phase of both clocks, then the case      counters, STATUS)
                  with OKAY responses only
write of 0        core reset, every response SLVERR or DECERR, CTRL = 3,       no snapshot for 6 us, at most three beats of
                  frame 0 run to an idle STATUS with bit 3 set, then frame 1   frame 1 taken, TREADY low, B_ERRORS unchanged, a
                  released, and CTRL = 1 written                               table write refused, then after CTRL = 1 a
                                                                               snapshot within 5 us and every check of the case
rst_n alone       CTRL = 3 again with STATUS[3] at 1 and the case reloaded,    CTRL reads 3 after the reset, a snapshot within
                  frame 0 held as above, then a core reset alone released at   5 us, the stream goes on past the skid queue in
                  the same phase as in the no-error step, with OKAY responses  the same cycle after the reset as in the no-error
                  only                                                         step, and every check of the case
ring_rst_n alone  as in the write-of-0 step up to the held frame 1, then a     CTRL reads 0, frame 1 stays held for 6 us, and
                  ring reset alone at its minimum length                       after its registers and CTRL = 1 are written a
                                                                               snapshot within 5 us and every check of the case
================= ============================================================ ===================================================

While a start waits, the loader has already taken the header and the next two
beats into its skid queue, so a held frame may show up to three beats taken
and no more. A core reset used for timing is released at a rising edge of
ring_clk that lies a whole number of 32-cycle periods after a fixed origin,
because 32 ring_clk cycles are exactly 125 core cycles. Both clocks then have
the same phase at each such release.

Faults of the new lines
~~~~~~~~~~~~~~~~~~~~~~~

make test-hold-faults applies each patch in tests/m1/ over the m1 copy and
runs +test=error_response on it. Each copy must fail with the error line
given in the table.

======================== ============================================= ================ ===================================================
Copy (tests/m1/)         Change                                        Failing step     Error line
======================== ============================================= ================ ===================================================
hold_ctrl_alone          starts held on CTRL[1] alone                  no error         CTRL[1] at 1 with no write error: no snapshot
                                                                                        answered within 5000 ns
hold_flag_alone          starts held on the write error alone,         write of 0       CTRL[1] written 0 with a start held: no snapshot
                         whatever CTRL[1]                                               answered within 5000 ns
no_read_back             CTRL[1] missing from the CTRL read            register probe   ring: read of 0x00 gave 00000001, expected
                                                                                        00000003
hold_kept_in_ring_reset  CTRL[1] without the reset of ring_rst_n       ring_rst_n alone ring: read of 0x00 gave 00000002, expected
                                                                                        00000000
hold_stale_flag          the hold taken from the ring copy of the      not run          equal in function to the mended m1 RTL
                         flag without the status-fresh term
======================== ============================================= ================ ===================================================

Every copy that is run failed with its line on each of seeds 1 to 7 in the
simulator. The
unchanged m1 copy passed +test=error_response on seeds 1 to 24 in the
simulator and 1 to 6 in Verilator, and all twelve runs on seeds 1 to 4 in the
simulator and 1 to 6 in Verilator.

The stale-flag copy differed from the released m1 RTL only after a core
reset, where the first snapshot was answered in the ring_clk cycle of the
first status word, while status_fresh was still 0. The mended RTL answers no
snapshot before the second status word after a reset, and the first word has
loaded the flag's copy by then, so the status-fresh term of the hold is
redundant and the copy equals the design. No test can fail on it, and make
test-hold-faults runs the other four.

Sign-off's mutant draw on the m1 copy catches 29 of 30 mutants over all
modules and 19 of 20 in control logic, with the two survivors of the f1 copy
(see Mutants and known weaknesses). One mutant falls in the new lines, the
hold term of start_enable stuck at 1, and error_response catches it.

Run times
~~~~~~~~~

The times below were taken on the build machine, with the simulator on one or
two threads for each copy and sign-off on three cores.

========================================================== ============
Run                                                        Wall time
========================================================== ============
+test=error_response in Verilator, release bench           0.2 s
+test=error_response in Verilator, f1 bench patch          0.6 s
+test=error_response in Verilator, f1 and m1 bench patches 0.8 to 1.1 s
all twelve runs in Verilator, m1 copy, as sign-off gives   2.3 to 2.9 s
make test-hold-faults (five copies)                        11 s
sign-off up to mutants, trencher_vr_m1                     252 s
sign-off up to the bench, trencher_vr_eco_m1               25 s
========================================================== ============

make m1-function runs the two sign-off commands of the last rows (lock,
design, bench, coverage and mutants on trencher_vr_m1, and lock, design and
bench on trencher_vr_eco_m1). make
warp-rate-m1 measures the warp rate of +test=workload on the m1 copy, which
was 1.0 pixels per ready cycle in every band. make m1-early runs sign-off's
early checks on the connection edits of the level named by M1_LEVEL, before
the new branches are routed. CI runs it on both m1 levels in their chains; make
signoff leaves it out, since the full sign-off judges the routed layout.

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

Reset cuts at the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets are asserted asynchronously, and a reset can therefore arrive a
fraction of a nanosecond before a clock edge. Two storage elements that sample
one term of asynchronously reset flops at that edge can then each take the value
from before or after the reset. At a crossing, a handshake toggle or a Gray
pointer must never move without the data it announces, even when such a reset
cuts the edge. scripts/reset_cut.py checks this on the synthesized netlist, with
pin directions and functions from the Liberty files. For each bit of the toggle
or pointer it traces the fan-in cone of the D pin through combinational cells
back to flops, latches and ports. The cone of the enable (GATE) of the data's
clock gate and the cones of the data registers' D pins are traced in the same
way. A flop is taken as reset asynchronously when its RESET_B or SET_B is not
tied to its inactive value. Every group must meet one of two rules.

Rule a holds when no flop in the three cones is reset asynchronously, apart from
the toggle or pointer itself and its wipe flop. Neither the data nor the
decision to move the pointer then depends on a reset at that edge.

Rule b holds when the toggle's cone contains a staging flop without reset whose
D is the net of the gate's enable, and the domain's reset-state flop. The
toggle's next state is enumerated over all values of its cone's sources, with
the wipe flop at 0. The toggle must hold its value whenever the reset-state flop
is 0 and whenever every flop without reset in its cone is 0, and it must move in
some case with the staging flop and the reset-state flop at 1. If a reset cuts
the load at one edge, the reset-state flop is 0 by the next edge and the toggle
holds. If the reset comes at the next edge, the data were loaded cleanly one
edge earlier, and either outcome of the toggle is consistent with them.

The groups are listed below, with register and instance names under u_ring_node,
and the rule that the base level's netlist meets.

======== ======================== ============================ ==================================== ============= ================ ====
Group    Toggle or pointer        Data gate                    Data registers                       Wipe flop     Reset-state flop Rule
======== ======================== ============================ ==================================== ============= ================ ====
snapshot snapshot_acknowledge     u_snapshot_gate              snapshot, snapshot_pointer (167)     ring_wipe     ring_active      b
table    u_table_queue.write_gray u_table_queue.word[k].u_gate u_table_queue.word[k].value (4 x 40) ring_wipe     ring_active      a
status   status_request           u_status_gate                status_hold (40)                     u_core_wipe.q core_active      b
======== ======================== ============================ ==================================== ============= ================ ====

The snapshot acknowledge moves from answer_staged, or from dismiss_staged for a
request that is acknowledged unanswered, and the status request from
send_staged. The table queue's push and entry are staged in staged and
staged_entry, and none of its cones holds an asynchronously reset flop. On the
netlist of the RTL as released, every group fails both rules. There the toggle
cones hold addressed, position and frame_enable on the ring side, and core_link
and u_status_acknowledge.q on the core side, and no staging flop.

make reset-cut runs the check on the level's synthesized netlist. make
test-reset-cut synthesizes the RTL as released into build/tests/reset_cut/ and
must see every group fail. The check also fails when the netlist or a Liberty
file cannot be read, when a group's registers or gate are missing, and when a
toggle's cone has more than 20 sources to enumerate. It is structural and reads
only synthesized netlists. It does not judge whether the data loaded are the
ones that the toggle announces.

Spare cells
-----------

The f1 levels (trencher_vr_f1 and trencher_vr_eco_f1) carry clusters of spare
cells for later metal-only fixes. Each cluster contains the 16 cells below,
named spare_<k>_<kind>, where k is a two-digit cluster number counted from 00.
Every input of a spare, the flop's CLK, D, SCD, SCE and RESET_B included, is on
the net spare_<k>_low, which the cluster's tie cell drives from its LO pin. The
outputs are left open. The gates are dont_touch in the database. The flop is
not, so that a fix can take it into a clock domain and a chain.

=================================== ==========================================
Kind                                Cell (sky130_fd_sc_hd)
=================================== ==========================================
inv_a, inv_b                        inv_2
nand2, nand3, nand4                 nand2_1, nand3_1, nand4_1
nor2, nor3, nor4                    nor2_1, nor3_1, nor4_1
aoi21, oai21                        a21oi_1, o21ai_1
xor2, xnor2                         xor2_1, xnor2_1
mux2                                mux2_1
buf4                                buf_4
dff                                 sdfrtp_1
tie                                 conb_1
=================================== ==========================================

make check-spares runs scripts/check_spares.tcl on the final database of the
level named by F1_LEVEL (trencher_vr_f1 by default). It reports the number of
clusters and cells, their area, their share of the placed cells and the
register farthest from a spare cell. A register is any flip-flop or latch
other than a spare, clock gates and SRAMs excepted, and its distance is taken
from its centre to the centre of the nearest spare cell, in the Manhattan
metric. A spare whose output drives a load has been taken into use by a fix.
It is listed, and its inputs are no longer held to the tie net.

=================================== =====================================================================
Item                                Passes when
=================================== =====================================================================
names                               no cell named spare_* falls outside the naming pattern
clusters/found                      at least one cluster, numbered from 00 without a gap
cluster/<k>                         each of the 16 kinds is present once, on its cell
tie/<k>                             spare_<k>_low is driven by spare_<k>_tie/LO alone, and every input
                                    of the cluster's unused cells is on it
dont_touch/gates                    every unused spare gate is dont_touch (database only, a DEF does
                                    not hold the attribute)
dont_touch/dff                      no unused spare flop is dont_touch (database only)
share                               the spares are between 0.5% and 3% of the placed cells, filler,
                                    decap and tap left out
distance                            every register lies within 250 µm of a spare cell
ring_node                           at least one cluster centre lies within 250 µm of the north edge of
                                    the bounding box of the ring_node registers
tie/routes                          every tie net has wires, on a layout that is routed
=================================== =====================================================================

The spares are meant to be about 1% to 2% of the placed cells. The share
follows from the 250 µm reach and the outline rather than being a target of
its own, so the check allows half that range on either side. The tie inputs are
meant to be joined on met1. The check counts the tie nets whose wires stay on
li1 and met1 with their vias, and those that climb higher, and reports both
without a limit.

A flop whose clock pin is driven by tie cells alone is a spare. The scan
shift, the floorplan check's chain items and the clock check list such a flop
as passed over. Every other flop must be on a chain and must be a sink of a
clock. When the clock check is given the start layout's report
(CLOCK_BASE_REPORT), each clock must also have exactly the start's sinks plus
the new flops named in CLOCK_NEW_SINKS. For the f1 levels those are the
registers that synthesis of the patched RTL adds, as the cone report of the
ECO lists them.

=================================== ========
New register                        Clock
=================================== ========
u_ring_node.status_hold[40]         clk
u_ring_node.write_error             clk
u_ring_node.write_error_copy        ring_clk
=================================== ========

Each check was seen to fail on a damaged copy of the final layout.

=================== ========================================================== ========================================
Target              Damaged copy                                               Expected failure
=================== ========================================================== ========================================
test-check-spares   the cluster whose loss leaves a register farthest from a   FAIL distance
                    spare cell is taken out (tests/f1/drop_cluster.tcl)
test-spare-clocked  the first cluster's flop has its CLK on the leaf net of    scan shift: not on any chain,
                    the nearest register of clk and stays out of every chain   floorplan: FAIL scan/coverage,
                    (tests/f1/clock_spare.tcl)                                 clocks: FAIL sinks/clk
=================== ========================================================== ========================================

test-spare-clocked also requires the three checks to pass on the unchanged
final layout, the floorplan check in its chain items only, and times the start
layout with the level's own func constraints for the comparison.

Area derivative trencher_vr_a1
------------------------------

trencher_vr_a1 runs sign-off's function checks on the m1-patched copy of the
RTL and bench, as trencher_vr_m1 does: the twelve bench runs, coverage,
mutants, gate simulation, equiv against the synthesis of that copy and rtl
against it. Its own checks hold the layout to the plan of the derivative.

=================================== =====================================================================
Check                               Covers
=================================== =====================================================================
floorplan check, revision a1        65% over the L at the floorplan (within one point), die area at most
                                    4,500,000 µm², the notch's size against trencher_vr's final DEF, no
                                    row, cell or supply shape in it, channels of at least 52 µm, soft
                                    blockages at the mouths, pins on the base's edges, in the base's
                                    order along each edge and with the base's layers and shapes, SRAM
                                    orientations, routing layers, scan flops and chains; on the spare
                                    stage's DEF (make ci-a1) and on the routed DEF (make a1-own-checks)
clocks, scan shift, four-state      as for the base, on the final DEF and netlist, with the chain list
                                    of the placement
spares                              scripts/check_spares.tcl on the final database: f1's kinds, ties
                                    and protection, every register within 250 µm of a cluster, share
                                    of the placed cells
port buffers                        no input port's buffer drives more capacitance at ss than the worst
                                    port buffer of trencher_vr's final layout
equivalence of the placed netlist   the spare stage's netlist against the m1-patched RTL (make ci-a1)
=================================== =====================================================================

=============================== =============================================================== ==============================
Target                          Damaged copy                                                    Expected failure
=============================== =============================================================== ==============================
test-check-floorplan-a1         two north pins swapped (ring_in_data[11] and [12])              FAIL pins/order_north
test-check-floorplan-a1         the notch's obstructions 10 µm narrower                         FAIL notch/base
test-own-checks-a1              the cluster whose loss leaves a register farthest out taken     FAIL distance
                                away (tests/f1/drop_cluster.tcl)
test-own-checks-a1              the port buffer limit lowered to 20 fF                          FAIL port ...
=============================== =============================================================== ==============================

On the routed layout of run signoff-14 every own check passes; the worst port
buffer, scan_in[1]'s, drives 180.1 fF against the mended trencher_vr's worst of
204.1 fF. On the layout of release 1.4 (runs a1-2
and signoff-9) the port buffer check failed on scan_in[5], whose buffer drove
272.4 fF against trencher_vr's worst of 255.9 fF: the scan stitching starts
every chain in the south, and the nets of scan_in[2], [5] and [6] ran about
1.3 mm down the west edge. The derivative's spare stage now gives each port
buffer net longer than 1,000 µm a repeater half way (run a1-3).

Power revision trencher_vr_p1
-----------------------------

trencher_vr_p1 runs sign-off's function checks on its own copy of the RTL,
the m1-patched copy with its clock gates, and on the m1 bench, unchanged: the
twelve bench runs, coverage, mutants, gate simulation, equiv and rtl. The
workload run takes 16,837 cycles, as on trencher_vr_a1, with 2.0 samples per
cycle while the lanes are fed. The warp rate is measured on the revision's RTL
as on the other levels (``make LEVEL=trencher_vr_p1 warp-rate``).

Duty
~~~~

The revision's duty run (``make duty-p1``) counts, on the unchanged bench's
workload test, the enable of each of the RTL's own gates at every rising edge
of its clock, and each SRAM's chip selects at every rising edge of clk. Its
shares are those of the Specification chapter's gate table. The SRAM ports,
of 21,833 clk cycles (run signoff-14):

============ ======== ======== ======== ========
SRAM         csb0     Share    csb1     Share
============ ======== ======== ======== ========
u_bank_even  11,225   51.41%   15,480   70.90%
u_bank_odd   11,229   51.43%   15,480   70.90%
u_class      15,745   72.12%   15,480   70.90%
u_line0_*    7,956    36.44%   6,120    28.03%
u_line1_*    7,956    36.44%   6,440    29.50%
u_line2_*    7,956    36.44%   6,120    28.03%
============ ======== ======== ======== ========

SRAM read data
~~~~~~~~~~~~~~

With the port clock gated, the kit's SRAM model no longer sees the edges
whose chip select is high. On such an edge the model sets dout unknown one
time unit after the rise and loads it again only after the falling edge of a
selected cycle, so with the free clock of the m1 revisions dout is unknown in
every cycle after an unselected edge, and with the gated clock it keeps the
word of the last read instead. The revision's function is unchanged only if no
reader uses dout in a cycle after an unselected edge. Three runs cover this.

============================ ====================================================================== ==========
Run                          Compares or runs                                                       Result
============================ ====================================================================== ==========
make equivalence-p1-m1       the revision's synthesis against m1's, with clk0 and clk1 of the nine  equivalent
                             SRAMs cut in copies of both, so that every other SRAM pin is compared;
                             scan_en at 0, test_mode at 1, rst_n and ring_rst_n held at 1
make equivalence-p1-wrapper  the revision's SRAM wrapper against m1's, each with an SRAM model       equivalent
                             whose registers and dout change only on a rising edge with its chip
                             select low, the revision's gate taken from the kit's Liberty
make dout-p1                 the twelve bench runs in the four-state simulator on the revision's    12 of 12
                             RTL with m1's wrapper put back, so that the kit's model sets dout      pass
                             unknown after every unselected edge
============================ ====================================================================== ==========

The first proof takes the clock gates of both netlists as the kit's cells and
is given no hints. The synthesis stages that guide the flow's proofs of a
netlist against its own RTL describe one synthesis, not a pair of netlists,
and the tool leaves them out for this pair, so the gates' enables are not
given as hints as the plan proposed; comparing the gates as cells is the
stricter claim. The first proof holds both resets inactive. The gates are open in reset and
load registers that the m1 design holds through it, so with the resets free
the two designs differ in reset (at m_axi_awaddr[7]), and the tool then finds
no way to compare them after it. Behaviour in and after a reset is therefore
not proved against m1; the bench's reset runs and sign-off's gate simulation
cover it. The proof also cannot see an inverted SRAM gate enable, because the
clock pins are cut; sign-off's equiv and rtl checks of the revision against
its own RTL do.

Each run was seen failing on a damaged input (``make test-equivalence-p1``).

=============================== ================================================================ ===========================
Run                             Damaged input                                                    Result
=============================== ================================================================ ===========================
equivalence-p1-m1               u_bank_even's din0[1:0] swapped in the revision's netlist        not equivalent at
                                                                                                 u_bank_even.u_sram.din0
equivalence-p1-wrapper          the port-1 gate enabled by csb0                                  not equivalent at dout1
dout-p1                         a classifier that skips a lane-1 read repeating the address of   BENCH FAIL: W payload
                                the read before and takes the word dout1 held                    unknown; passes with the
                                                                                                 revision's gated wrapper
=============================== ================================================================ ===========================

A fault on a chip select or on a register gate's enable ends undecided in the
first proof, because with the resets held the state machines behind those
signals never reach a known state.

Reset and random starts
~~~~~~~~~~~~~~~~~~~~~~~

Every new gate is open while its domain's synchronised reset is asserted, so
the registers behind it take their reset value even in a simulator that starts
with the reset already low. Sign-off's gate simulation runs every bench run on
the synthesis and on the final netlist from three random starts and from all
ones, and the both_resets run starts the RTL from random values. All pass. A
run of the bench in the project's simulator with the DUT's state drawn at
random did not reproduce the hazard: it passed a damaged copy whose frame
writer's write channel was gated without the reset term, because the bench's
reset still comes as an edge there. That run is not used as a check.

Own checks
~~~~~~~~~~

The revision runs trencher_vr_a1's own checks on its routed layout (``make
p1-own-checks``): floorplan against trencher_vr's pins and notch, clocks in
both modes, the shift through every chain, the four-state run on the RTL and
the final netlist, spares and port buffers. The clock check also fails on
every clk gate whose clock pin is not on a hub's net.

=========================== ============================================================= ===================================
Target                      Damaged copy                                                  Expected failure
=========================== ============================================================= ===================================
p1-test-check-clocks        the first clk gate's clock pin moved to a leaf under a tap    FAIL gates/...
test-gating-record          the duty table without its share column, and a netlist in     missing column; neither a clock
                            which a gate's output also drives a NAND input                buffer nor a clock pin
test-power-breakdown        the power table without switching_w, and one line cut short   missing column; 5 fields
test-duty                   probe lines cut short, dropped or missing, the pass line      the matching duty FAIL line
                            turned to a failure, no log
=========================== ============================================================= ===================================

SRAM port clocks
~~~~~~~~~~~~~~~~

Each SRAM port of the revision may take a clock edge only in a cycle that
selects it, outside reset and shift. A monitor bound to the SRAM macro
(trencher_vr_p1/bench_port_clocks.patch, applied to the revision's own copy of
the m1-patched bench in build/p1/source/tb) counts, for each of the 18 ports,
the rising edges at the macro's clock pin that find its chip select high. It
is armed from the fourth clk edge after rst_n rises, because the core reset
holds every port gate open until two edges after rst_n rises, and while
scan_en is low. The bench fails on any such edge and names the port, and it
fails if the monitor does not watch exactly 18 ports. The locked bench and the
bench that sign-off runs are unchanged, because sign-off's design check fails a
bench that reaches inside the design (seen on the first try, in which the
monitor was in the revision's sign-off bench).

``make port-clocks-p1`` runs the revision's RTL through all twelve bench runs
with the monitor in the four-state simulator, then the workload run on two
damaged copies, in each of which one instance uses a copy of the SRAM wrapper
with one gate changed. It passes only if the RTL passes every run with no edge
counted and each damaged copy fails on its own port alone. It runs in make ci
and make signoff. Figures of run p1-3:

====================================== ========================================= ======= ====== ==========
RTL and run                            Port flagged                              Watched Edges  Verdict
====================================== ========================================= ======= ====== ==========
revision, each of the twelve runs      none                                      18      0      BENCH PASS
u_line0_even port-1 gate's test        dut.u_line0_even.u_sram...clk1            18      501    BENCH FAIL
enable held at 1 (the drawn mutant),
workload
u_bank_even port-0 gate's enable tied  dut.u_bank_even.u_sram...clk0             18      501    BENCH FAIL
to 1, workload
====================================== ========================================= ======= ====== ==========

A damaged run stops 500 cycles after its first error, so the edge counts are
those of the first 500 cycles after the first unselected edge.

Wide derivative trencher_vr_w1
------------------------------

The derivative's bench is the m1 bench with trencher_vr_w1/bench_w1.patch, and
its cases are those of tests/cases_w1, written by ``python3
model/generate_cases.py --geometry w1``. The model gives the released cases
unchanged (run model-w1). The twelve runs keep their names and subjects, at
the new widths where the subject is a width:

=========================== ====================================================================
Run                         At the derivative's widths
=========================== ====================================================================
+test=workload              row 0 dense over 512 columns, row 1 about half, frames moving 96
                            pixels along the scanline up to pixel 959
+test=dense_sparse          dense rows of 512 columns and sparse runs from column 0 to 505
+test=scanline_boundary     the live pair at pixels 1,022 and 1,023 from columns 511, 509 and
                            501; a spaced part over both halves of the opaque mask
+test=backpressure          rows of 512 columns and a 1,024-pixel row at odd x0 in 33 bursts
+test=edges                 column 511 at shift 512, and row pairs at shifts 1,023 and -1,024
                            whose voxels fall beyond the scanline
other seven runs            the base's row pairs, registers and tables in the derivative's
                            fields
=========================== ====================================================================

The bench patch changes the descriptor fields of the stream source's loader
cost model, the SCREEN read-back mask and the reserved bits of the empty
frames' headers, and scales four cycle counts with the row length:

================================================ ======== ======== ===========================
Bound                                            Base     w1       Reason
================================================ ======== ======== ===========================
dense_sparse allowance of cycles a packet        128      256      a dense row pair of 512
                                                                   columns takes 256 cycles
gap after each spaced row pair                   600      1,200    up to 512 pairs a row pair
least fed cycles in the sustained window         8,000    16,000   as many row pairs as in
                                                                   the base
quiet time before held responses are released    2,000    4,000    stimulus only
================================================ ======== ======== ===========================

With +columns=256 the patched bench passes all twelve runs of p1's RTL on
tests/cases, with the m1 bench's logs. On the derivative's RTL all twelve runs
pass in Verilator and in the four-state simulator from seeds 1 to 3. The
workload gives 2.000000 lane samples per fed cycle over 21,588 fed cycles
(whole run 1.999870) in 32,633 cycles, and the warp makes one pixel per ready
cycle in every band, the 1,024-pixel band under backpressure included.

Sign-off's function checks on the derivative (``make w1-function``) pass:
lines 99.7% and branches 99.4%, and the mutant draw catches 26 of 30 over all
modules, the bar, and 19 of 20 in control logic (run w1-3, on the RTL with the
skip engine's masks under 8 gates each). The first draw caught 25 of 30; the
scanline_boundary run then gained its spaced scanlines over both halves of
the opaque mask, which catch a bypass of the compositor from three blends back
and two stuck opaque reports, and the draw caught 27 of 30 (run model-w1).
Splitting the masks' gates drew a new survivor on one of the new gates, so the
draw stands at the bar with no margin. ``make port-clocks-w1`` binds the
port clock monitor to both SRAM masters and passes the twelve runs with 18
ports watched and no edge counted. It fails on the derivative's two drawn port
clock mutants, each on its own port:

================================================= ============================================ =======
Damaged copy, workload run                        Port flagged                                 Edges
================================================= ============================================ =======
u_line0_even port-1 gate's test enable held at 1  dut.u_line0_even.u_sram...clk1               501
u_class port-0 gate's enable held open            dut.u_class.u_sram...clk0                    463
================================================= ============================================ =======

Survivors of the derivative's draw:

=================================== =====================================================================
Survivor                            Reason it survives
=================================== =====================================================================
u_line0_even port-1 gate's test     only power changes; sign-off's bench may not reach inside the design,
enable at 1; u_class port-0 gate's  so the draw does not run the monitor; make port-clocks-w1 catches both
reset term stuck open
u_skip_engine.live_slice[2] gate's  one of the live mask's gates, new with the split, then opens in every
reset term stuck open               cycle; no output of the twelve runs changes, and sign-off's proof did
                                    not decide in time. Why the extra loads are never read was not
                                    traced. No run or check of the project sees it yet; a count of each
                                    gate's enabled cycles, as the power revision's duty run makes, is
                                    the likely test
resampler capture_valid without     as in the base: it copies read_valid, which is reset, from the first
reset                               edge
line_buffer slot 2's scanline end   the slot stays current instead of finished, which only the
never taken                         assertions tell apart, and sign-off simulates mutants without them
=================================== =====================================================================

Not run on the derivative yet: the gate simulation of its netlists, the scan
shift through its chains and the four-state run on its netlist, which need
its routed layout.

Timing model check
------------------

make check-models compares each hand-off timing model with the layout's own
timing (Integration chapter, section Timing models). In signoff-11 the
revision's models failed it at ss on 21 late clock-to-output arcs, which lay
3.0 to 4.2 ps above the layout and up to 1.4 ps beyond the bound of 2 ps and
the table's interpolation error. make trace-model-arc (scripts/trace_model_arc.py)
sets the layout's path of one such arc stage by stage at the point that the
check compares, beside the model's value there, and then runs the views'
generator and the timer in one session of each of six variants, comparing
them at a table node (the second clock slew row, no load beyond the model
pin's). Figures of run p1-3 at ss_100C_1v60, without derates, as the check
compares them.

The func arc m_axi_awaddr[31] late rise of trencher_vr_p1 (clock slew 0.241 ns,
load 0.020 pF and the pin's 0.003 pF):

=================================== ========= ========== ========== ========== =========
Stage                               Cell      In slew ns Wire ns    Load pF    Delay ns
=================================== ========= ========== ========== ========== =========
clock_root8101                      clkbuf_16 0.242      0.000      0.355      0.443
clock_hub8054                       clkbuf_16 0.876      0.373      0.047      0.561
clock_pad8128                       clkbuf_2  0.116      0.002      0.008      0.224
clock_branch8029                    clkbuf_16 0.088      0.000      0.278      0.467
clock_tap7882                       clkbuf_16 0.455      0.077      0.081      0.460
clock_leaf7237                      clkbuf_8  0.153      0.002      0.041      0.317
u_frame_writer.aw_start[28] CLK->Q  sdfxtp_1  0.132      0.001      0.011      0.742
rebuffer896                         buf_2     0.180      0.000      0.071      0.586
output4749                          buf_4     0.544      0.007      0.023      0.446
layout, clk to the port                                                        4.709
model, late table at that point                                                4.713
=================================== ========= ========== ========== ========== =========

The shift arc scan_out[3] late fall of trencher_vr_p1 runs from the same root
through clock_hub8056 (in slew 0.879 ns after 0.375 ns of trunk wire) to
u_slice_loader.bank_odd_csb: layout 4.959 ns, model 4.964 ns. The passing arc
m_axi_awaddr[31] late rise of trencher_vr_a1 runs from clock_root6879, which
drives 4 hubs and 0.201 pF, with a slew of 0.320 ns at its hub: layout 4.162 ns,
model 4.163 ns. The run record gives all three tables in full.

Model minus timer, late and early, at the table node in each variant:

=============================== ============== ============== ============== ====================
Variant                         p1 func arc    p1 shift arc   a1 func arc    p1, every clk arc
=============================== ============== ============== ============== ====================
as the views are made           +4.37 / -0.74  +4.72 / -0.74  +2.06 / -0.73  -0.00 to +4.72 late
constraints' derates removed    +4.37 / -0.74  +4.72 / -0.74  +2.06 / -0.73  the same
ideal clock                     +1.60 / 0.00   -0.01 / -0.01  +0.91 / 0.00   -0.01 to +3.00
ideal clock, the leaf's slew    +1.59 / 0.00   +0.00 / 0.00   +0.91 / 0.00   -0.01 to +3.01
clock wires without resistance  +1.69 / -0.17  +0.10 / -0.17  +2.06 / -0.70  +0.09 to +4.13
root net without resistance     +1.70 / -0.17  +0.10 / -0.17  +2.06 / -0.70  +0.09 to +4.33
=============================== ============== ============== ============== ====================

What the trace shows:

* The generator does not see the gated branches differently. Its maximum clock
  tree path of clk equals the timer's latest register clock pin, a register
  behind an occupancy gate, to 0.01 ps on both revisions, and the clock's slew
  at the register gives the same clock-to-output delay in both (the ideal
  clock variants).
* The 3 to 4 ps arise on the clock root's net. In trencher_vr_p1 the root
  drives 24 hubs, the gated branches' among them, over about 1 mm of trunk
  (0.355 pF), and the slew goes from 0.478 ns at the root to 0.876 ns at the
  hub. With that net's resistance removed, the shift arc's excess falls from
  +4.72 to +0.10 ps and the func arc's from +4.37 to +1.70 ps, and the early
  arcs' shortfall from -0.74 to -0.17 ps. The generator times this strongly
  resistive net later than the timer on the late side and earlier on the
  early side. In trencher_vr_a1 the root drives 4 hubs (0.201 pF, 0.320 ns at
  the hub), and removing its resistance changes nothing.
* The rest, up to 3.0 ps on some late arcs with an ideal clock (1.6 ps on the
  func arc, 0.9 ps on a1's), lies in the data path, on nets with a slow slew
  such as rebuffer896's 0.071 pF.
* The generator (the layout tool's model writer, run by flow/handoff.tcl)
  takes no setting that bears on this: its options name only the scene or
  corner, the library and the cell. In this run only the derates were
  varied, without effect. Scratch runs before it also varied the clock
  uncertainty, the thread count, the clock pin's slew and load, the coupling
  capacitances and the delay calculator, each without effect on the excess;
  they are not part of the record. There is therefore nothing to correct in
  the generator's session: the views are rebuilt as before, and the layouts
  are unchanged.

The excess is one-sided and scales with the arc. Over all nine levels, both
modes and the three corners (run p1-3, python3 scripts/model_excess.py on
each level's check output), the late arcs lie at most this far above the
layout:

==================== =========== =========== =========== ===========
Level                ss, ps (%)  tt, ps (%)  ff, ps (%)  Least margin
==================== =========== =========== =========== ===========
trencher_vr          3.5 (0.087) 2.4 (0.087) 1.1 (0.093) 2.4 ps
trencher_vr_eco      3.5 (0.087) 2.4 (0.087) 1.4 (0.093) 2.3 ps
trencher_vr_90       3.3 (0.084) 2.2 (0.090) 1.8 (0.099) 2.4 ps
trencher_vr_f1       3.5 (0.087) 2.4 (0.087) 1.2 (0.093) 2.4 ps
trencher_vr_eco_f1   3.5 (0.087) 2.4 (0.087) 1.4 (0.085) 2.3 ps
trencher_vr_m1       3.5 (0.087) 2.4 (0.087) 1.1 (0.093) 2.4 ps
trencher_vr_eco_m1   3.5 (0.087) 2.4 (0.087) 1.4 (0.093) 2.3 ps
trencher_vr_a1       3.3 (0.084) 2.1 (0.094) 1.7 (0.103) 2.4 ps
trencher_vr_p1       6.3 (0.118) 2.2 (0.091) 1.8 (0.106) 2.4 ps
==================== =========== =========== =========== ===========

The percentages are the largest share of its own arc on each level and corner,
not always of the arc with the most picoseconds. The least margin is that of
every compared arc (setup, hold, late and early) to its bound with the
allowance below, and it lies on a setup or hold arc on every level.

The bound of 2 ps and the interpolation error was set from revisions whose
root nets were short. It misstates what a late table holds behind a root net
as slow as the gated tree's: 0.12% of the arc there, 5.6 ps at ss on a 4.7 ns
arc. A late clock-to-output arc may therefore lie higher by a further 0.2% of
the arc, the largest share measured (0.118%) rounded up to a fifth of a
percent, which is a twenty-fifth of the 5% late derate that the top level puts
on it. That side is pessimistic for setup at the top level. The allowance
applies to every level, as the early one does, and the low side of a late
arc keeps the bound alone. With it every level passes, the least margin on a
late arc being 3.9 ps (trencher_vr_a1, m_axi_awvalid fall at ff) and on
trencher_vr_p1 4.6 ps.

make test-check-models damages the base's slow func model in two more ways,
and the check fails on each, on that arc alone:

==================== ======================================================= =====================================================
Case                 Damage                                                  Failure
==================== ======================================================= =====================================================
late_raised          m_axi_awaddr[31]'s late rise table raised by 0.2% of    m_axi_awaddr[31] late rise: +12.1 ps beyond -3.1/+11.9
                     each value, 2 ps and 1 ps
late_lowered         the same table lowered by as much                       m_axi_awaddr[31] late rise: -11.6 ps beyond -3.1/+11.9
==================== ======================================================= =====================================================

Mutants and known weaknesses
----------------------------

Sign-off's mutant draw on the mended copies catches 29 of 30 mutants over all
modules on every level but trencher_vr_p1. In control logic it catches 19 of
20 on trencher_vr_90, the f1 and m1 levels and trencher_vr_a1, and 18 of 20 on
trencher_vr and trencher_vr_eco, whose draw also leaves the status request
survivor (runs signoff-13 and, for the f1, m1, a1 and p1 levels, signoff-14). The resampler and line buffer survivors are left on
every level, and neither can be shown at the ports. On trencher_vr_p1 the
draw, taken from the revision's own RTL, catches 28 of 30 and 19 of 20, with
those two survivors and a third on a clock gate.

=================================== =====================================================================
Survivor                            Reason it survives
=================================== =====================================================================
status request moved in every       Drawn as number 93 on trencher_vr and trencher_vr_eco, the mutant
cycle ('send_staged && core_active' holds the condition of status_request's toggle at 1, so the request
stuck at 1, trencher_vr)            moves at every clk edge outside a core wipe instead of one cycle
                                    after a send. The twelve runs of the bench still pass at the ports.
                                    make test-reset-cut-free catches it. On the synthesized netlist of
                                    that copy the reset-cut check fails on its status group alone (see
                                    Reset cuts at the crossings). The same mutant is caught by
                                    odd_runs on trencher_vr_90 and by error_response on the f1, m1,
                                    trencher_vr_a1 and trencher_vr_p1 copies.
SRAM port gate's test enable at 1   On the revision, the drawn mutant holds the test enable of
(trencher_vr_p1)                    u_line0_even's port-1 gate at 1, so that port is clocked in every
                                    cycle, as in the m1 revisions. No reader uses dout after an
                                    unselected edge (make dout-p1), so only power changes, and
                                    sign-off's bench cannot see it. It still survives sign-off's draw
                                    (run p1-3), because the draw runs sign-off's bench, which may not
                                    reach inside the design and so does not carry the port clock
                                    monitor. make port-clocks-p1 catches it: the monitor flags
                                    u_line0_even's clk1 in the workload run. With the monitor in
                                    sign-off's bench for one try, the draw caught it in the
                                    dense_sparse run, and the design check failed that bench.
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

In the m1 revisions the hold follows STATUS[3] as the ring domain reads it, so
after ring_rst_n alone it is off until the first status word after the reset
brings the kept flag back (up to 2 us). A driver that sets CTRL = 3 again at
once can have one start answered in that window, as the Interface chapter,
section Hold on write error, says. The bench's ring_rst_n step holds its start
through CTRL[0] and does not try that window. The stale-flag fault of the new
lines is killed only by the cycle of the first start after rst_n alone, since
what runs and what is written are the same.

Opaque skipping is counted exactly only in the spaced part of
+test=scanline_boundary. A pair skipped or issued wrongly only while row pairs
follow each other closely, with reports still on their way, is caught only by
the bulk bounds or the image. Unknown values are checked in the four-state
simulator runs, not in Verilator.
