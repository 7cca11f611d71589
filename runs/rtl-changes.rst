RTL changes called for by the first full pass
=============================================

Each change below came from a report or a failing check of the first full
pass, after every unit had passed its own tests and the top-level bench.

================================ ========================================== ==============================================
Change                           Report or check that called for it         Before and after
================================ ========================================== ==============================================
m_axi_bready from its own flop   layout-1 before the fix: output budget of  setup slack at ss_100C_1v60 -0.587 ns, then
beside the pin (frame_writer)    m_axi_bready missed, because it was the    +1.992 ns worst over the block (signoff-1)
                                 core reset synchroniser's output carried
                                 to the south pins through the reset tree
m_axi_wlast loaded only with a   four-state reset simulation: m_axi_wlast   unknown from 844.8 ns after reset, then known
beat (frame_writer)              unknown after reset while WVALID was low   in every sample
                                 (loaded from an unreset buffer)
scan chains end on a flop with   four-state reset simulation of the placed  six scan_out bits unknown in functional mode,
a reset (flow/scan_chains.tcl)   netlist                                    then none
no issue hold at a frame start   workload figure: two fed cycles with no    9,292 fed cycles, then 9,290 for the same
when the table queue is drained  issue after each snapshot, because the     18,576 lane samples
(ring_node)                      hold lasted two cycles with nothing queued
assertions disabled in reset     both_resets from a random start: line      the run passes on 200 seeds in Verilator and
(line_buffer, compositor,        buffer assertions fired at the first edge  in the four-state simulator
ring_node, table_queue)          while both resets were low
opaque mask of 512 pixels and    review of the skip engine against the      exact skipping across shift jumps; fed count
the fed count by definition      specification: the opaque state was kept   now includes the mask build after idle
(skip_engine)                    per row pair and lost on a shift jump
================================ ========================================== ==============================================

The RTL is ready to freeze on these changes. Later RTL changes need a reason
from a report, a review or a failing test, recorded here.

Changes after the freeze
------------------------

The RTL was frozen at commit 26de0be.

================================ ========================================== ==============================================
Change                           Reason                                     Effect
================================ ========================================== ==============================================
assertions g_writeback_check     review finding on the line buffer state:   no logic changed. The synthesized netlist is
(trencher_vr, with a count of    row R2-3 of the design review needs a      byte-identical to the one before (36,242
pending write-backs per slot     check where the warp reads a slot, and     cells), so no later stage reran. All twelve
that only the assertions read)   the bench may not reach inside the design  runs pass with the assertions on. They fire on
and g_band_read_check                                                       copies with slot 2's finished mark dropped,
(line_buffer), for each of the                                              and with slot 2 offered to the warp while
three slots                                                                 current.
================================ ========================================== ==============================================

Speed grade trencher_vr_90
--------------------------

The grade's RTL is a copy of rtl/ with the patches of its folder applied. It
met 11.1 ns with synthesis against its own clock and the flow's repair margins
(runs grade-1 to grade-3), so no register stage was added and the patch list is
empty. The grade's copy equals rtl/ at every commit of release 1.1.

Functional ECO f1
-----------------

The f1 revisions (trencher_vr_f1 and trencher_vr_eco_f1) take a copy of rtl/
with the patch of eco/f1 applied. rtl/ itself is not changed, so trencher_vr,
trencher_vr_eco and trencher_vr_90 keep STATUS[3] at 0.

================================ ========================================== ==============================================
Change                           Reason                                     Effect
================================ ========================================== ==============================================
STATUS[3], write error           a STATUS read could show the core idle     three registers added (write_error,
(ring_node): a sticky flag in    after a frame with an error response of    status_hold[38], write_error_copy), every
the core domain, carried in      that frame missing. B_ERRORS cannot        other register unchanged. The flag is set in
every status word beside the     serve, because its copy in the ring        the third cycle after the response and the
idle flag, and its copy in the   domain lags the idle flag by about five    idle term changes in the fourth. All twelve
ring domain                      status words (one word in six carries it)  runs of the f1 testbench pass, and the
                                                                            mutant draw stays at 29 of 30 and 19 of 20.
================================ ========================================== ==============================================

The f1 testbench checks STATUS[3] in every run (Verification chapter, section
Write error in the f1 revisions). A copy whose STATUS[3] is taken from the ring
copy of B_ERRORS fails +test=error_response at the first STATUS that shows the
core idle after a frame whose last burst alone was answered SLVERR. A flag set
one cycle later than the patch sets it still meets the rule, and one set two
cycles later is not caught by the testbench.

Metal-only ECO m1
-----------------

The m1 revisions (trencher_vr_m1 and trencher_vr_eco_m1) take a copy of rtl/
with eco/f1/status_write_error.patch and then eco/m1/hold_on_error.patch
applied. Neither rtl/ nor the f1 patch is changed, so trencher_vr,
trencher_vr_eco, trencher_vr_90 and both f1 revisions keep their sources, and
CTRL[1] reads 0 in them.

================================ ========================================== ==============================================
Change                           Reason                                     Effect
================================ ========================================== ==============================================
CTRL[1], hold on write error     new frames must be held after a write      one register added (hold_on_error, ring_clk,
(ring_node): a read-write bit,   error response from frame memory, so that  reset by ring_rst_n), every other register
its read-back in CTRL, and an    the driver can find the frame in error     unchanged. The snapshot answer takes
effective enable in place of     before a later frame is written            start_enable in place of frame_enable, and
frame_enable in the snapshot     (Specification chapter, section            a read of CTRL returns hold_on_error as
answer                           Metal-only ECO m1)                         bit 1. Nothing else in those cones changes,
                                                                            so the gate-level difference is three
                                                                            insertion points built from spare cells.
================================ ========================================== ==============================================

The patch is written for the spare cells. The hold takes write_error_copy and
status_fresh, the registers behind STATUS[3], rather than a term of its own, so
the effective enable needs no new register besides hold_on_error and changes
only frame_enable's load in the snapshot answer.

Mend of the framing, STATUS[1] and the ring-reset crossings
-----------------------------------------------------------

Every level that ships takes its copy with one more patch applied last:
mend/rtl_base.patch on rtl/ (trencher_vr, trencher_vr_eco, trencher_vr_90),
mend/rtl_f1.patch on the f1 copy and mend/rtl_m1.patch on the m1 copy, which
trencher_vr_a1, trencher_vr_p1 and trencher_vr_w1 also take. rtl/ and tb/ stay
as released. The first three changes were found at the ports in simulation, the
fourth by reading the crossings against an asynchronous reset.

================================ ========================================== ==============================================
Change                           Reason                                     Effect
================================ ========================================== ==============================================
frame_open (slice_loader) in     synchronized was set by the first header   a packet between frames is dropped at one
place of synchronized: set by    and cleared only by rst_n, so a packet     cycle a beat and a TUSER[0] header inside a
an accepted TUSER[0] header      between frames loaded as a row pair, and   frame loads an ordinary row pair; one flop
while no frame is open, cleared  a TUSER[0] header inside a frame asked     renamed, the header terms changed
at the close of the row pair     for a second snapshot and could stop the
with TUSER[1]; header_start      stream
only while none is open
queue_claimed counts a beat      TREADY counted a beat in a cycle with      the beat after a source gap is taken at the
only when TVALID and TREADY are  TVALID low, so it dropped for a cycle      stated costs
both high (slice_loader)         after a gap with room in the buffer
frames in flight after a reset   the completions of frames answered before  STATUS[1] reads 1 while a frame answered
(ring_node): the status word     a ring reset were subtracted from frames   after a ring reset is in flight. The first
carries the core's frame count,  answered after it                          snapshot after a reset of either domain is
no snapshot is answered before                                              answered one status word later. Three ring
the second word after a reset,                                              flops added (status_settled, frames_stale)
and the frames still running                                                and two bits of status_hold
from before go to a stale count
staged crossings (ring_node,     the snapshot acknowledge, the write        the acknowledge and the write pointer move one
table_queue): the push and its   pointer and the status request could move  ring_clk cycle after the answer and the push,
entry staged in flops without    without their data when a reset fell just  the status request one clk cycle after the
reset, and the toggles moved a   before the edge, since each was enabled    send; 43 flops added in the ring domain
cycle after their load, from a   by the same term of asynchronously reset   (answer_staged, dismiss_staged, staged,
flop without reset, while the    flops as the data's clock gate             staged_entry) and send_staged in the core
domain is out of reset
================================ ========================================== ==============================================

The testbench runs of the mend (mend/bench.patch, make mend-tests) pass on every
copy and fail on the RTL as released (make test-mend-tests). The crossings'
structure is checked on every level's synthesized netlist by make reset-cut and
make reset-cut-levels, which fail on the RTL as released (make test-reset-cut).
The fault copy tests/m1/hold_stale_flag.patch, which drops status_fresh from the
hold, is equal in function to the mended m1 RTL, where no snapshot is answered
before the second status word after a reset, so make test-hold-faults no longer
runs it.
