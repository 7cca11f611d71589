Design review
=============

The plan was reviewed against the block's requirements alone, before any design
work, by working concrete cases through it. Each row gives the failing case, its
severity, the fix or the reason for none, and the bench run or flow run that
covers it. Rows DR-1 to DR-19 come from that review. Rows R2-1 to R2-3 come from
a second reading of the plan. Each of them held for the plan and was settled in
the Specification chapter before the RTL was written. Every fix is part of the
Specification, Interface and Microarchitecture chapters. Rows SG-1 to SG-5 come
from the review of the plan's section on the speed grade trencher_vr_90, before
the grade was built, and their fixes are in the Specification chapter, section
Speed grade trencher_vr_90. Rows SP-1 to SP-6 come from the review of the
plan's section on the functional ECO f1 and its spare cells, before the ECO was
built. The reviews of the metal-only ECO m1 and of the area derivative
trencher_vr_a1 have their own tables below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The last pair of scanline j issues in one cycle and the same pair of
       scanline j+1 in the next. The slot read of j+1 is bypassed from the blend
       of j, the write-back of j follows the current slot into the slot of j+1,
       a late opaque bit of j lands after the mask was cleared, and the first
       mask of j+1 uses the opaque bits of j. Every scanline boundary shows
       smears and holes.
     - serious
     - Every issued pair carries its slot. The bypass matches slot and pixel,
       write-back uses the carried slot, an opaque update for a scanline that is
       no longer current is dropped, and the first row pair of a scanline is
       built with no opaque term.
     - +test=scanline_boundary
   * - DR-2
     - Zero fill made every row pair cost 128 loader cycles however sparse, so
       skipping never shortened a frame and the throughput figure was 2.0 by
       construction.
     - serious
     - No zero fill. The loader writes stored words only and keeps occupancy
       bits, and the resampler zeroes unoccupied samples. Fed cycles are counted
       apart from issue.
     - +test=dense_sparse, and FIGURE sustained_samples_per_cycle of
       +test=workload
   * - DR-3
     - Frame N's last band is still being written while frame N+1 starts in the
       lanes, so one parameter snapshot serves two frames and one of them gets
       the wrong base address or shear.
     - serious
     - Two parameter banks and a frame-parity bit carried with row pairs,
       scanlines and bands. A frame start waits for a free bank.
     - +test=frames
   * - DR-4
     - A frame of H scanlines frees only H-1 slots through its bands, and the
       third frame waits for a slot for ever.
     - serious
     - Bands never span frames, and the last band of a frame frees both of its
       slots.
     - +test=frames
   * - DR-5
     - A pair with one live pixel blends the dead lane with table entry 0, so
       the RTL differs from the model whenever that entry is not transparent,
       and the counter counts the dead lane as useful work.
     - serious
     - Two lane-enable bits with each pair. A disabled lane never writes back or
       updates the opaque mask. Lane samples and live samples are counted
       apart.
     - +test=edges
   * - DR-6
     - A core reset in mid-burst drops WVALID before its handshake. The slave is
       still owed beats, later bursts shift, and a stale B response is counted.
     - serious
     - rst_n is the ARESETn of both AXI interfaces, so the source and the
       interconnect are reset with the core. After a core reset the loader
       discards beats until a row pair that starts a frame.
     - +test=core_reset
   * - DR-7
     - A ring reset alone during a transfer changes the FIFO write pointer and
       the snapshot holding registers while the core samples them. Table writes
       are stale or torn, and a frame is written to base 0.
     - serious
     - A reset of one domain never changes a register that the other samples.
       The source registers of a crossing are reset only while both domains are
       in reset. A control enable bit, reset to 0, gates frame start.
     - +test=ring_reset, +test=both_resets
   * - DR-8
     - A 512-pixel row at an odd screen x needs 257 beats, beyond AWLEN, and the
       first pixel at an address with bit 2 set was placed in the wrong half of
       the beat.
     - serious
     - Bursts of at most 16 beats that never cross 4 KB. Pixels are placed by
       address bit 2, with WSTRB 0x0F or 0xF0 for a lone pixel.
     - +test=backpressure
   * - DR-9
     - A registered m_axi_awready or m_axi_wready makes a beat be taken twice
       or drops VALID.
     - serious
     - The ready inputs drive the load enables of the output registers and skid
       buffer directly, and those registers sit beside the pins.
     - +test=backpressure, and the sign-off timing checks on both revisions
   * - DR-10
     - Voxel banks turned by 90 degrees to face west and east lay the SRAM's
       met4 supply strips parallel to the met5 straps, which leaves them
       unconnected, and the pins stay on the north and south faces.
     - serious
     - SRAMs only in R0, MX, MY or R180. The banks are mirrored (MX) with their
       write faces north to the loader and their read faces south.
     - the floorplan check (macro orientation), and the sign-off grid and
       macros checks
   * - DR-11
     - Scan flops in the scan_en or test_mode port registers, or in the reset
       synchronisers, change the shift or reset a domain during a shift.
     - minor
     - Clocks, resets, scan_en and test_mode are never registered. test_mode
       bypasses the reset synchronisers, and scan_en drives a buffer tree from
       its pin.
     - the scan shift simulation through every chain
   * - DR-12
     - A warp source pixel at 512 or -1 wraps to the other edge of the
       scanline.
     - minor
     - Intermediate pixels outside 0 to 511 read as transparent.
     - +test=edges
   * - DR-13
     - A table write that arrives as a frame starts is answered as taken and
       then refused in the core.
     - minor
     - The ring node decides from its synchronised copy of the core's state and
       answers the write as refused. Writes accepted before a snapshot are
       written before the frame's first pixel (R2-2).
     - +test=table_writes
   * - DR-14
     - A slot cleared to zero reads as T 0 (opaque), so every pixel is held and
       the frame is black. The warp would write T as alpha.
     - minor
     - A cleared word is RGB 0 and T 255, and the warp writes 255 minus T.
     - every bench run, against the model
   * - DR-15
     - The SRAM's 0.04 ns slew limit on the address and mask pins cannot be met
       by any flop.
     - minor
     - The constraints set a maximum transition that a flop beside the pin
       meets, and the pins are listed as macro-pin exceptions with that reason.
     - the sign-off electrical check
   * - DR-16
     - Port registers at 0.55 ns from the mean clock arrival meet the 0.6 ns
       skew limit but fail the sign-off window of 3% or 500 ps at the ports,
       and the ECO cannot mend that with a frozen tree.
     - minor
     - Port registers within 0.38 ns of the mean at every corner, balanced in
       the base tree.
     - the sign-off clocks check on both revisions
   * - DR-17
     - The south row of line SRAMs, flush with the core edge, has 42 pins facing
       it with no room to route.
     - minor
     - No SRAM is flush with an edge, and every face has a channel of at least
       60 µm.
     - the floorplan check (channels), and global route overflow at the first
       full pass
   * - DR-18
     - The cell ceiling should be 55,500, which is 1.5 times 37,000.
     - not a fault
     - The locked cells figure is 74,000 on purpose, twice the estimate, because
       synthesis settings alone move the count by half. 37,000 as placed stays
       the target that LANES is set against.
     - the cell count of the first synthesis, by unit
   * - DR-19
     - Placement took 25 minutes at 44,000 cells, so the block does not go
       through the flow in minutes.
     - not a fault
     - That figure belongs to a different placer. The place-and-route tool used
       here took 80,000 cells to GDS in about three minutes. The wording of the plan was
       corrected.
     - the CI time of the flow through global placement
   * - R2-1
     - One occupancy bit per row of each bank word covers two columns. A run
       that starts at an odd column or ends at an even one leaves the other
       voxel of the word stale from an earlier row pair, so that voxel renders,
       and a pixel whose footprint holds only that voxel is marked live.
     - serious
     - One occupancy bit per voxel, 2,048 in all. The resampler zeroes every
       voxel whose own bit is clear, and the live mask is built from the same
       bits.
     - +test=odd_runs
   * - R2-2
     - A table write accepted in the window between a frame start and the ring
       domain seeing the core busy reaches the table after the frame has
       begun, so part of the frame uses the old entry.
     - serious
     - The ring node refuses table writes from the snapshot answer until the
       frame is done. The snapshot carries the table queue's write pointer, and
       issue is held until every write accepted before the snapshot has been
       written, ahead of the frame's first pixel.
     - +test=table_writes
   * - R2-3
     - The warp can read a scanline before the last blends of that scanline are
       written back. A mirrored view reads the last pixels of the scanline
       first.
     - serious
     - A scanline is finished only after the write-back of its last issued
       pair, and only a finished scanline is offered to the warp.
     - +test=edges, and the assertions g_writeback_check and
       g_band_read_check for each of the three slots in every run
   * - SG-1
     - One RTL for every level. A warp or compositor stage made for 90 MHz
       changes trencher_vr's netlist, so the released base is rebuilt to a new
       database, its sign-off lapses, and the ECO revision, defined as a change
       of the released base database, no longer describes what the top level
       integrated.
     - serious
     - trencher_vr and trencher_vr_eco keep their RTL, constraints, settings
       and scripts. The grade's RTL changes would be patches in its own folder,
       applied by make to a copy. The grade needed none, so the copy equals
       rtl/. Its settings and constraints are its own files, and the shared
       flow scripts take the grade's differences through variables that the
       78 MHz revisions leave unset.
     - a rebuild of both 78 MHz revisions from a clean checkout of release 1.1,
       whose synthesized netlist, final netlist and final DEF equal those of
       release 1.0 by checksum (run record release-1.1)
   * - SG-2
     - A stage after the blend, ahead of the write-back, puts the write at the
       end of B+2. With four live pairs in a row pair, pair 0 blends at B and
       B+4 and reads its slot in the cycle of the pending write, so distance 4
       falls outside the 1-to-3 bypass and the blend takes undefined data.
     - serious
     - No stage after the blend. The grade met 11.1 ns with synthesis against
       its own clock and the flow's repair margins, so no stage was added
       anywhere and the write-back path keeps its depth.
     - the locked bench on the grade's RTL at 11.1 ns, in the grade's
       sign-off; equivalence of the grade's netlist with its own RTL (make
       LEVEL=trencher_vr_90 equivalence, and sign-off's rtl and equiv checks)
   * - SG-3
     - A register stage on the warp's weight products moves the take from t+8
       to t+9 while the credit limit stays 8, so the warp issues 8 pixels every
       9 cycles. The throughput figure does not see it.
     - serious
     - No warp stage was added, so the credit limit of 8 matches the take at
       t+8. The warp's rate is measured apart from the throughput figure, on
       every level.
     - make warp-rate on trencher_vr and trencher_vr_90, 1.0 pixel per ready
       cycle in every band of +test=workload; make test-warp-rate shows it
       failing at 7 pixels in 8 cycles
   * - SG-4
     - Scaling the port budgets to 40% of the period assumes the top level's
       delays shrink with the clock. If the top keeps 5.1 ns, paths closed to
       6.65 ns inside miss by 0.65 ns.
     - serious
     - The grade keeps 5.1 ns outside for the voxel stream and frame memory
       (6.0 ns inside at 11.1 ns), as its locked limits state.
     - sign-off timing of trencher_vr_90
   * - SG-5
     - A blend budget of about 10.1 ns drops the 0.3 ns clock derate on the
       unshared tree that the 78 MHz figure counted.
     - minor
     - The loop's budget reads 9.9 ns, and the blend stays one cycle.
     - placed and signed-off timing of trencher_vr_90 (run records grade-1 and
       release-1.1)
   * - SP-1
     - Both revisions ship while the move of the frame-memory controller awaits
       approval. A fix built only on trencher_vr_eco leaves STATUS[3] at 0 in
       trencher_vr if the top level integrates that one.
     - serious
     - The ECO is made on both routed databases, trencher_vr_f1 and
       trencher_vr_eco_f1, by one set of scripts in eco/ chosen by F1_LEVEL.
     - sign-off of both f1 levels; the patched bench, which both levels'
       configurations name
   * - SP-2
     - Spares placed in the common flow change the final netlists and DEFs of
       trencher_vr and trencher_vr_eco, so check-released fails on every
       landing and the frozen design's scripts no longer rebuild its database.
       A mask count against the rebuilt base says nothing about the database
       that was integrated.
     - serious
     - The released levels keep their scripts and rebuild byte for byte. The
       spares are placed by the ECO on the routed databases, and the change is
       an ECO with new cells, not a metal-only one.
     - make check-released, in CI and in make signoff, on all three released
       levels
   * - SP-3
     - A new placement moved the grade's own skew from 0.389 to 0.551 ns in an
       earlier run, and sign-off reads about 0.04 ns above the flow, so a
       rebuilt grade with spares can fail the 0.6 ns limit.
     - serious
     - The grade is not rebuilt and gets no spares.
     - make check-released, which holds the grade to the checksums of release
       1.1; run record skew-1.1
   * - SP-4
     - STATUS[3] built from the ring domain's copy of B_ERRORS, which travels in
       one status word of six, lags the idle flag by about five handshakes.
       With only the last burst answered SLVERR, a STATUS read shows the core
       idle with bit 3 still 0.
     - serious
     - A sticky flag in the core domain, set in the third cycle after the
       response while the idle term changes in the fourth, is carried in every
       status word beside the idle flag.
     - +test=error_response of the patched bench (STATUS[3] read with the core
       idle right after a frame whose last burst alone was answered SLVERR),
       and 0 in every run without error responses; make test-write-error
       shows the check failing on a flag taken from the copy of B_ERRORS
   * - SP-5
     - Spare flip-flops without scan pins cannot join a chain, so a later fix
       that uses one loses full scan, and a scan check that exempts spares by
       name passes it.
     - serious
     - The spare flip-flop is a scan flip-flop with reset, every input tied.
       The scan and clock checks pass over a flip-flop only while its clock
       pin is tied, whatever its name.
     - make test-spare-clocked: the scan shift, the floorplan check's chain
       items and the clock check each fail on a copy with one spare
       flip-flop clocked and outside the chains
   * - SP-6
     - A 32-input OR from 2- and 3-input gates needs 18 cells, and one NAND3
       and NOR3 a cluster puts such a patch across seven clusters. A 250 um
       grid leaves registers 250 um from a cluster, not 200 um.
     - minor
     - Clusters carry 4-input NAND and NOR, extra clusters stand in the north
       strip beside ring_node, and the spread target is 250 um.
     - make check-spares (count, area, farthest register) on both f1 levels;
       make test-check-spares shows it failing without one cluster

Metal-only ECO m1
-----------------

The plan's section on the metal-only ECO m1 was reviewed in one round, by
reading, before the ECO was built. The review read the requirements, the plan,
and the documents, RTL, patches and ECO scripts of the f1 revisions. Every fix
below is part of the Specification chapter, section Metal-only ECO m1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - CTRL[1] reaches ring_out_data[1] through the read multiplexer, and
       snapshot_acknowledge, frames_in_flight and the snapshot count through
       the snapshot answer. Copying the fan-in of every reached register from a
       resynthesis, the method of f1 (75 gates for four registers there),
       brings in the read multiplexer, an 8-bit incrementer and the
       frames-in-flight adder, in cell kinds (a22oi, ha, mux2i) that no spare
       cluster holds. The two clusters in the north strip hold 30 gates and one
       MUX2 each, so the patch cannot be built from spares.
     - serious
     - The RTL patch replaces frame_enable in the snapshot answer by an
       effective enable and adds the register and its read-back, and changes
       nothing else. The gate-level patch is that difference at three points,
       mapped by hand onto about ten spares and proved against the resynthesis.
     - the patch report build/<level>/reports/m1_patch.txt (each spare used
       with its kind, role and distance, and the three insertion points); make
       m1-equivalence, the final netlist against the synthesis of the
       m1-patched RTL; sign-off equiv of each m1 level
   * - M-2
     - A driver sets CTRL = 3 at start-up and never sees a response other than
       OKAY. An RTL that holds starts on CTRL[1] alone passes every bench check
       that the plan listed, and equivalence then ties the netlist to that RTL.
       No check resets one domain alone while a start is held, although the
       requirements ask for each reset alone in mid-traffic.
     - serious
     - The m1 bench adds CTRL[1] at 1 with no error, where frames run; rst_n
       alone with a start held and CTRL[1] still 1, where the start after the
       reset is taken; and ring_rst_n alone with a start held, where CTRL[1]
       reads 0 and the start waits for CTRL[0].
     - the m1 bench cases (CTRL[1] read-back, hold after an error and release
       by a write of 0, CTRL[1] at 1 with no error, rst_n alone, ring_rst_n
       alone, f1 behaviour with CTRL[1] at 0); make test-hold-faults, which
       shows each hand-made fault of the new lines failing the bench (faults
       listed in the Verification chapter)
   * - M-3
     - The clock pin of the spare flip-flop joins a ring_clk leaf net. The
       common ECO route and finish scripts remove the whole wiring of each
       touched net, route it again on met1 to met4 (clocks on met3 and met4)
       and insert diodes. The leaf net then comes back with new via3 and met4
       and new arrival times at every sink, and base_layers and the held layers
       fail. A switch for m1 in those scripts is no remedy, because the
       released ECO levels use them and must rebuild byte for byte.
     - serious
     - m1 has its own route stage, which keeps every start wire of a touched
       net and adds only the new branches on met1 to met3, with no diode or
       filler step. The clock branch is on met1 to met3 as well, an exception
       to the flow's clock layers taken because met4 is held. Join points lie
       where the start wiring is on met1 to met3, and the patch report lists
       them.
     - the m1 route stage in eco/m1; sign-off frozen of each m1 level
       (base_layers, the held layers, clock_tree); make check-layers-m1, a GDS
       XOR of li1, via3, met4, via4 and met5 against the start; the clock
       check's insertion delay and skew against the start, in make
       m1-own-checks
   * - M-4
     - Spares taken by cluster name from the north strip before the insertion
       points are known. In f1 the read logic of the ring node sat about 900 um
       from the ring pins, and a copied net failed slew at 2.071 ns against
       1.5 ns. A metal-only change cannot resize a driver, and each cluster
       holds one buf_4.
     - minor
     - Each spare is chosen by its distance to the nets that it joins, within a
       stated limit of 300 um that the patch stage checks.
     - the patch report's distances, checked against the 300 um limit; make
       test-m1-checks, in which the patch stage fails with a reach of 100 um;
       sign-off electrical
   * - M-5
     - The proof named only base_layers and the held layers, while m1 rewires
       the port net of ring_in_valid and adds a clock sink, so a change to the
       ports, pins or clock tree would pass.
     - minor
     - The [frozen] table keeps the items of f1 (ports, pins, pin_order,
       outline, clock_tree) as well, and excepts only the used spare
       flip-flop, as a new clock sink.
     - sign-off frozen of each m1 level with ports, pins, pin_order, outline,
       clock_tree, base_layers and the held layers; make check-except, which
       compares the except list (the used spare flip-flop, and the nets whose
       li1-to-met1 contacts change between start and final DEF) with the
       patch report; frozen passes 12 of 12 on both m1 levels (run
       release-1.3.1)
   * - M-6
     - CI took 17 min 26 s at release 1.2 with the two f1 levels built one
       after the other. m1 adds a synthesis, two routes to GDS, two proofs and
       a second patched bench.
     - minor
     - The f1 and m1 levels run side by side in CI, and the CI time is measured
       against the 20-minute aim.
     - CI time on a clean clone: 16 min 56 s on 45fd6e5, with the m1 levels'
       early checks and checksums added (run record ci-1.4); 17 min 37 s with
       both chains and the grade's layout side by side, and 15 min 44 s to
       22 min 36 s on earlier commits (run record ci-1.3)
   * - M-7
     - check-released read the checksums of releases 1.0 and 1.1 only, and
       release 1.2 had no checksum file, so the claim that the f1 levels equal
       release 1.2 could not be checked.
     - minor
     - The checksums of the f1 levels are written from a build of the commit of
       release 1.2, as they were for release 1.1.
     - make check-released with runs/release-1.2.sha256, written from a build
       of e00a1c2; since 9472c52 it holds the m1 levels to runs/release-1.3.sha256
       as well (run record ci-1.4)
   * - M-8
     - The function worked through against the RTL. rst_n releases the hold,
       because the status-fresh term drops with the core reset and the next
       status word carries the cleared flag. ring_rst_n resets CTRL[1]. A
       table write that meets a held start is refused, as with CTRL[0] at 0.
       The limit of 4% of instances is not touched.
     - not a fault
     - None.
     - the m1 bench cases for rst_n alone and ring_rst_n alone

Area derivative trencher_vr_a1
------------------------------

The plan's section on the area derivative was reviewed in one round, by
reading, before the derivative was built. The review read the requirements, the
plan, the locked limits and the built design's documents, floorplan script and
runs. Every fix below is part of the Specification chapter, section Area
derivative trencher_vr_a1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - A notch kept as a share of the width and height shrinks with the die,
       to about 0.69 mm² on the smaller outline, and the unchanged scan
       converter no longer fits; 65% with the base's notch needs about
       4.47 mm², over a first goal of 4.2 mm².
     - serious
     - The notch keeps trencher_vr's size in µm (937.48 x 1,074.40 µm), and the
       die area goal is 4,500,000 µm².
     - the floorplan check, revision a1: notch/base (size against
       trencher_vr's final DEF), notch/obstructions and outline/area; sign-off
       goal die_area_um2 (4,470,879 µm², run a1-2); make
       test-check-floorplan-a1 fails on a notch 10 µm narrower
   * - A-2
     - Moving SRAMs under the notch at the base's aspect gives eight places for
       nine SRAMs.
     - serious
     - An outline close to square, 2,110.02 x 2,118.88 µm: two columns of SRAMs
       west of the notch and a third line column under it, ten places for nine.
     - the floorplan check: macros/count, the nine wrappers, orientation and
       channels of each SRAM (run a1-1)
   * - A-3
     - Channels sized from pins alone can shrink to about 24 µm, and met4
       straps at 40 µm pitch then miss one rail of every row there.
     - serious
     - No channel is narrower than 52 µm (MACRO_CHANNEL of the derivative);
       the narrowest are the odd line row's channel to the south core edge
       (54.7 µm) and the gaps between the line columns (55.2 µm).
     - the floorplan check's settings/channel and channels items; sign-off
       grid and ir (0.061% on each rail, run a1-2)
   * - A-4
     - With two line rows on a square die the read channel between them shrinks
       from trencher_vr's 120 µm to about 84 µm; the plan gave the base's SRAM
       stack as 2.15 mm where it is about 2.03 mm.
     - minor
     - The read channel is 85.5 µm as built, stated in the Integration chapter
       and judged at global route and placed timing, with the other channels.
     - run a1-1 (global route of each floorplan tried, with overflow, the
       congestion map and slack at ss); the floorplan report
       read_channel_um
   * - A-5
     - With a planned size of 74,000 cells and the default size ratio, a
       100,000-cell synthesis would pass a ceiling meant as 74,000.
     - minor
     - The derivative's locked limits set size_ratio = 1.0.
     - sign-off size (36,534 cells, at most 74,000, run a1-2)
   * - A-6
     - The released place stage runs placement, stitching, port buffers, repair
       and legalisation in one script, and a tied spare flip-flop before
       stitching stops the chain script; spares added after it need their own
       legalisation and are missing from CI's placed netlist.
     - minor
     - Synthesis to placement build in their own folder, and a spare stage of
       the derivative's own reads that placement, adds f1's cluster kinds, ties
       and protection on f1's lattice and a repeater half way on each port
       buffer net longer than 1,000 µm, and legalises; the clock tree reads
       its database.
     - trencher_vr_a1/spares.tcl; make ci-a1 runs the floorplan check, its
       failing inputs, sign-off's early checks and the equivalence on the
       spare stage's DEF and netlist; make check-spares on the final layout
       (49 clusters, 1.82%, farthest register 223.8 µm, run signoff-10)
   * - A-7
     - The CI row left out sign-off's early checks.
     - minor
     - CI runs signoff run --early on the spare stage's DEF.
     - make ci-a1 in CI, beside the ECO chains; CI took 18 min 35 s on a
       clean clone of the release commit 6a650b1, and 31 min 0 s on an earlier
       pass of nearly the same work, with no check moved (run record ci-1.5)

Power revision trencher_vr_p1
-----------------------------

The plan's section on the power revision and its review rows P-1 to P-9 were
read before the revision's RTL was written. Every fix below is part of the
Specification chapter, section Power revision trencher_vr_p1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Synthesis clock gating puts a gate on every enable of 8 bits or more.
       A group that loads in most cycles, such as the resampler's port-1
       addresses, then costs more behind a gate, its gate buffer and a leaf
       than its clock pins save.
     - serious
     - Gates are coded in the RTL, only for groups that load in less than
       about half of the workload's cycles, chosen from the measured duty.
       Synthesis infers none.
     - run record power-1 (duty of every group and SRAM port); the gating
       record of run p1-2, with the groups left ungated and their shares
   * - P-2
     - A gate enabled by its load condition alone never opens in reset, so
       in a simulator that starts with the synchronised reset already low
       the registers behind it keep a random value through reset.
     - serious
     - Every new gate is ORed open with the inverted synchronised reset of
       its domain. The m1 gates on data words without a reset (status word,
       snapshot, table queue) stay as they are: the status and snapshot
       words cross to the other domain while they are held.
     - sign-off gatesim (every run on the synthesis and the final netlist
       from three random starts and from all ones) and the bench's
       both_resets run from random values; the four-state run (make xcheck)
   * - P-3
     - The equivalence tool compares macros at their pins, and a gated SRAM
       clock differs from clk in every unselected cycle. The kit's model
       sets dout unknown after every rising edge and keeps it when the clock
       is stopped.
     - serious
     - The comparison with the m1 synthesis cuts the SRAM clock pins, the
       wrapper is compared alone with an SRAM that ignores an unselected
       edge, and the dout difference is recorded in the Verification
       chapter.
     - see the Verification chapter, section Power revision trencher_vr_p1
   * - P-4
     - Recovery that takes out any buffer with setup margin also takes the
       scan_en tree and the repeaters, and scan_in[5] then drives 272.4 fF
       again.
     - serious
     - Recovery sizes down only cells that the repair inserted or sized up,
       and holds every cell on a port's net, the scan_en and test_mode
       trees, spares, repeaters and the clock tree. The setup repair also
       keeps the cells on the ports' nets, after a run in which it had taken
       out the buffers of rst_n and ring_rst_n.
     - the own port buffer check (111 nets, none over 255.9 fF); sign-off
       electrical (run p1-2)
   * - P-5
     - A gate behind another gate is taken for an ordinary sink under a leaf
       and drives its registers with no buffer, about 0.3 ns after every
       other sink.
     - serious
     - No gate sits behind another gate: where synthesis would gate a
       narrower enable inside a gated group, the multiplexer stays. The own
       clock check fails on any clk gate whose clock pin is not on a hub's
       net.
     - make p1-own-checks (82 gates of clk on the nets of 24 hubs) and its
       failing input, make p1-test-check-clocks; sign-off clocks
   * - P-6
     - An enable loses the time between its gate's clock pin and the
       registers' clock, 1.1 to 1.6 ns, plus the gate's setup.
     - minor
     - Enables come from flip-flops through a few gates and never from a
       port, and the gated branches are balanced against the ungated ones.
     - make LEVEL=trencher_vr_p1 gate-enables (least slack 1.122 ns at ss,
       run signoff-15);
       the own clock check
   * - P-7
     - The first estimate counted the ring_clk flip-flops at 78 MHz and took
       0.040 pJ for every kind.
     - minor
     - Each domain is counted at its own rate, and both energies are named.
     - run record power-1
   * - P-8
     - The revision adds a fourth RTL's function checks, a synthesis, a
       placement and a proof to CI.
     - minor
     - The revision's share runs beside the chains and is measured.
     - CI time on a clean clone (run record ci-1.7)
   * - P-9
     - The chip selects are reset flip-flops at the pins, known in reset,
       and every reader of dout uses it only after its own read.
     - not a fault
     - None.
     -

Wide derivative trencher_vr_w1
------------------------------

The plan's section on the wide derivative and its review rows W-1 to W-11
were read before the derivative's specification was written. Every fix below
is part of the Specification chapter, section Wide derivative trencher_vr_w1,
or of the derivative's folder.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - With the occupancy store beside the loader, north of the bank row,
       its two readers south of the banks take all 4,096 bits across a
       489.7 µm channel, short even of one slot's 1,024 bits.
     - serious
     - The store sits south of the bank row beside the skip engine and the
       resampler, and only the loader's write select crosses the bank row.
     - global route overflow at the first placement (run w1-1: 772 tracks
       over the adjusted capacity, none over the full)
   * - W-2
     - The gated tree of p1 on trencher_vr's die, with about 3,600 more
       flip-flops and sixteen SRAM clock pins on 683 µm macros, starts about
       3.41 ns against 3.5 ns.
     - serious
     - The tree is budgeted by stage (ungated sinks about 2.9 ns, gated
       branches within about 0.45 ns of them, occupancy gates of 128
       flip-flops), and the first tree is judged against 3.35 ns at ss
       before routing.
     - the first tree reached 3.678 ns at ss (run w1-1); with the masks
       under gates of about 134 flip-flops and the gate hubs on roots of
       their own, 3.257 ns, skew 0.397 ns and port registers 0.148 ns from
       the mean at ss on placement wires (run w1-2, own clock check); the
       routed tree is open
   * - W-3
     - Every reused stage takes one SRAM master, and changing the shared
       files breaks the released levels' byte-for-byte rule.
     - serious
     - The derivative's folder gives those stages the list of both masters;
       the released scripts keep their content.
     - make check-released; the derivative's floorplan check and early
       checks on its placed DEF (make ci-w1); sign-off grid and LVS not yet
       run
   * - W-4
     - trencher_vr_p1's views fail the model check by up to 1.4 ps at ss,
       with the cause untraced, and w1 puts the same gates on a longer trunk.
     - serious
     - The miss is traced before w1's tree is built: the generator times a
       slow clock root net later than the layout, and the check's late
       allowance of 0.2% of the arc is derived from all nine levels. The
       generator takes no setting for it, so w1's views come from the same
       generator.
     - make trace-model-arc and make check-models on all nine levels (run
       p1-3); the model check on w1's views is not yet run
   * - W-5
     - The blend's write-back spans every line SRAM, about 2.4 mm with the
       slots as columns against 1.37 mm in trencher_vr.
     - minor
     - Each candidate gives the compositor's distance to its farthest din0
       flip-flop beside the blend loop's placed slack.
     - run w1-1 (columns 1,436.7 µm and -1.687 ns; spread 1,869.0 µm and
       +0.267 ns)
   * - W-6
     - The section gave the 2 KB macro the 1 KB macro's pin edges and wrong
       bit, flip-flop and channel figures.
     - minor
     - The figures are corrected, and the tree and pin registers are sized
       from them.
     - the floorplan check (101 of 101, run w1-1); the first synthesis by
       unit (53,864 cells, run w1-1)
   * - W-7
     - The hand-off named the header and SCREEN layouts but not the
       descriptor's, and the gates move the mean clock arrival by about
       0.6 ns.
     - minor
     - The Interface chapter gives the header, descriptor and SCREEN
       layouts beside the base's; the integration section gives the mean
       clock arrival per corner once the tree is built.
     - the Interface and Integration chapters, sections Wide derivative
       trencher_vr_w1 (mean clock arrival of the tree stage on placement
       wires, run w1-2); the routed layout's arrival is open
   * - W-8
     - w1 adds a synthesis, a placement, a proof and function checks at
       twice the row length to a CI of about 19 minutes.
     - minor
     - w1's jobs run on a named branch of CI (ci-w1) that is measured.
     - CI time on a clean clone (run record ci-1.8)
   * - W-9
     - The locked bench allows 128 cycles a packet in dense_sparse, and a
       dense row pair of 512 columns takes 256 loader cycles.
     - minor
     - The derivative's bench patch scales the allowance with the row
       length (256).
     - the dense_sparse run on the derivative (make w1-function)
   * - W-10
     - Both pin revisions of trencher_vr ship, and the section built only
       the south-edge pins without saying why.
     - minor
     - The specification states that the console's top level keeps
       trencher_vr's floorplan, and that an east-edge variant would be a pin
       ECO of the routed derivative.
     -
   * - W-11
     - Checked and cleared: ten places for nine, about 66% over the L, the
       slot sizes, the loader and issue cycles of a dense row pair, the 2 KB
       read inside the half cycle and the static drop.
     - not a fault
     - None.
     -

