Microarchitecture
=================

The core is one pipeline from the voxel banks to the scanline slots, fed by the
slice loader and drained by the warp. The ring node holds the registers in the
ring domain and hands each frame its parameters. This chapter fixes the timing
between units, so that each unit can be built and tested against its
neighbours. Cycle names count core clock cycles, and "registered" means driven
straight from a flop.

Voxel banks
-----------

Word w (0 to 127) of a row pair holds columns 2w and 2w+1 of both rows. Even
words go to u_bank_even and odd words to u_bank_odd, at address
{slot[1:0], w[6:1]}, so each bank holds four row-pair slots of 64 words.

==== =======================
Byte Voxel
==== =======================
0    row 0, column 2w
1    row 0, column 2w+1
2    row 1, column 2w
3    row 1, column 2w+1
==== =======================

The loader writes one word in each bank per cycle (four samples of one row, at
columns 4m to 4m+3) with a byte mask, and sets the occupancy bit of every byte
that it writes. occupancy[slot*512 + row*256 + column] is the occupancy bit of
one voxel, 2,048 bits in all. A slot's bits are cleared when the loader starts
a new row pair in it.

Row-pair slots are filled in the order 0, 1, 2, 3, 0. rowpair_loaded[s] rises
after the last write of the row pair and stays high until rowpair_release[s].
Its descriptor (shift, weights, scanline end, frame end, frame parity) and its
occupancy bits are stable while it is loaded. The loader starts no row pair in
a slot that is still loaded. The first row pair after a frame start carries the
parity given by frame_start_parity, and all later ones until the next frame
start carry the same.

Issue
-----

The skip engine takes row-pair slots in the same order. For pair k, lane 0
takes pixel 2k and lane 1 pixel 2k+1. A lane is enabled when its pixel is live
by the run lists (see the Interface chapter, Arithmetic). A pair is issued when
either lane is enabled. It is skipped when neither is, or when every enabled
pixel of it is in the opaque mask of the current scanline at the time its row
pair's mask is built.

The issue outputs are registered and hold one pair for one cycle (cycle I).
issue_rowpair_last marks the last issue of a row pair, issue_scanline_last the
last issue of a scanline, and issue_frame_end the last issue of a frame. A row
pair with no pair to issue still issues one marker (issue_enable 00), so that
release and scanline end flow down the pipeline. LANE_SAMPLES counts two for
every issue with a lane enabled, LIVE_SAMPLES one for every enabled lane. With
LANES = 1 a pair with both lanes enabled issues in two cycles, lane 0 first.

The mask of a row pair is built in two cycles. In the shift cycle the engine
ORs the two rows of the next loaded slot's occupancy bits into column pairs and
shifts them by the row pair's shift into the 256 pair positions of the
scanline, one bit per lane, into the staged mask. Column pairs that fall
outside the scanline are dropped. The shift cycle is taken as soon as the slot
is loaded and the staged mask is free or being loaded, so it normally falls
while the previous row pair drains. The load cycle is the cycle in which the
previous row pair decides its last issue, or the cycle after the shift cycle
when no row pair is being issued. In it the staged mask is merged with the
opaque mask and becomes the live mask of the row pair. A pair stays live when
one of its enabled pixels is not opaque.

The live mask is read in 16 groups of 16 pairs. The engine keeps the pairs left
in the group being drained (work) and the next non-empty group (ahead), with a
flag for a last pair in each. The load cycle fills both from the first two
non-empty groups, and each time work runs dry, ahead moves into it and the
lowest waiting group is read into ahead. A pair therefore issues on every cycle
across groups and row pairs, and the end of a row pair is known from flops
alone.

=============== ======= ================================================
Register        Bits    Contents
=============== ======= ================================================
staged_lane0/1  2 x 256 enabled lanes of the next row pair, by pair
lane0/1_live    2 x 256 enabled lanes of the live pairs being issued
opaque          512     opaque pixels of the current scanline, by pixel
work_lane0/1    2 x 16  pairs left in the group being drained
ahead_lane0/1   2 x 16  next non-empty group
groups_waiting  16      non-empty groups not yet read into ahead
=============== ======= ================================================

A row pair whose slot is loaded while the engine is idle has its shift cycle
in the first cycle of rowpair_loaded (cycle R) and its load cycle in R+1, and
the issue registers hold its first pair in R+3. The first row pair of a
scanline waits for line_ready and takes line_slot with a line_take pulse in the
cycle of its first issue. No pair issues while issue_hold is high.

The opaque mask is kept by pixel, so a shift that jumps between row pairs of a
scanline loses none of it. The compositor reports opaque_set for a pair and
slot after its write-back, and each reported lane sets its pixel's bit at the
end of that cycle. A report whose slot is not the current scanline's slot is
dropped. The mask is cleared from the load cycle of a scanline's last row pair
until the load cycle of the next scanline's first row pair, so the first row
pair of a scanline sees no opaque term. A report reaches only the row pairs
whose load cycle comes after it. A pair that turns opaque while its own row
pair drains is still issued.

count_fed is high in cycle F+2 for every fed cycle F, as defined in the
Interface chapter, Registers. The head row pair is the one being issued, or,
when there is none, the staged or shifting row pair. Its live mask decides
whether it still holds a pair, and for a row pair in its shift cycle this is
taken from its load cycle. Hold cycles and the shift and load cycles of a row
pair that arrives while the engine is idle therefore count as fed, so a
loader-limited run measures below 2 lane samples per fed cycle.

Resampling and classification
-----------------------------

The resampler loads both banks' port-1 address flops at the end of cycle I. The
SRAMs give their data after the falling edge of cycle I+2 into capture
registers at their pins. Samples whose occupancy bit is clear, or whose column
lies outside 0 to 255, are forced to zero after the capture registers. Three
vertical lerps serve both lanes, then one horizontal lerp per lane. The sample
outputs are registered. rowpair_release[s] pulses once the last pair of the row
pair has passed the zeroing stage.

The classifier loads the table's address flops at the end of cycle L, the cycle
in which lookup_valid is high (lane 0 on port 0, lane 1 on port 1). Table writes
use port 0 while issue_hold keeps the lanes idle. The entries are captured after
the falling edge of L+2, and the premultiplied colors and steps are registered
at the end of L+3, so shade_valid is high in cycle L+4.

Compositing loop
----------------

The compositor asks for the slot's pair k in cycle L+1 (line_read_*). The line
buffer loads the port-1 address flops of that slot's two SRAMs at the end of
L+1, and returns the captured words in cycle L+4 (line_read_data_*), which is
the blend cycle B.

In cycle B each enabled lane blends. Its write request (line_write_*) is loaded
into the port-0 flops at the end of B, and the SRAM writes at the edge that ends
B+1. A read of the same word by a pair in blend cycle B' is sampled at the edge
ending B'-2, so the blends of B'-1, B'-2 and B'-3 are not yet in the SRAM. The
compositor therefore keeps its last three results with their slot and pair, and
takes the newest one that matches in place of the SRAM word. The match is
computed a cycle ahead, so only the data mux lies on the loop.

The stored T is the transmittance, so no subtraction lies on the loop. The
product T * c, the term C * 256 and the rounding constant 128 are summed in one
tree ahead of a single carry-propagate adder. A pixel whose opacity has reached
the frame's threshold is written back unchanged. opaque_set reports each enabled
lane whose result has reached the threshold. scanline_done pulses once the
write of the pair marked scanline last has reached the SRAM.

Scanline slots
--------------

Each of the three slots cycles through the states below. After a core reset
every slot is cleared before the first scanline is taken.

============ ====================================================================
State        Port use
============ ====================================================================
clearing     port 0 writes R, G, B = 0 and T = 255 to all 256 words of both SRAMs
ready        offered to the skip engine as line_slot
current      port 1 reads and port 0 writes of compositing
finished     waits for the next scanline of its frame
band         port 1 reads of the warp, as top or bottom of a band
============ ====================================================================

A band is offered when two consecutive scanlines of one frame are finished. On
band_done the top slot is freed, and for the last band of a frame the bottom
slot too. A frame of one scanline is offered as an empty band (band_empty) with
that slot on top, and band_done frees it.

The warp asks for a pair of words in cycle W (warp_read_*). The line buffer
loads the port-1 address flops of both band slots at the end of W and returns
the four captured words in cycle W+3.

Warp and frame writer
---------------------

The warp makes one pixel per cycle when the frame writer takes it. It reads
pixels i and i+1 of both scanlines of the band, one word from each SRAM (even
and odd), and sends the RGBA pixel with its byte address to the frame writer.
pixel_row_last marks the last pixel of a row. frame_end follows the last pixel
of a frame, and comes alone for a frame that writes no pixel. band_done follows
the last read of a band.

The frame writer packs pixels into beats, splits rows into bursts, and raises
frame_done once every burst of the frame has its response.

Ring node and frame start
-------------------------

The loader keeps a frame open from an accepted header with TUSER[0] to the
close of the row pair with TUSER[1], a header alone included. A header that
arrives while no frame is open and lacks TUSER[0] is dropped with the rest of
its packet, and TUSER[0] on a header inside an open frame is ignored, so that
header loads an ordinary row pair. s_axis_tready is registered. It is high for
the next cycle while the input buffer's entries, the beat in the input
registers and a beat taken in the current cycle leave an entry free, less the
entry popped in the current cycle.

frame_start_request is high while the loader holds a frame's first header. The
ring node requests a snapshot from the ring domain, which answers only while
CTRL.enable is 1. On the answer it loads the parameter bank of the next parity,
pulses frame_start_grant with that parity, and counts the frame in flight. At
most two frames are in flight, and parities alternate from 0 after a reset. The
parameter outputs of each bank stay stable while its frame is in flight.

The snapshot also carries the table queue's write pointer. issue_hold stays high
until every write queued before the snapshot has been written to the table, one
per cycle through table_write_*.

After a reset of either domain the first status word from the core only sets
the reference for the count of frames done, and no snapshot is answered before
the second. That word was loaded after every earlier answer had reached the
core, and carries the core's count of frames in flight. The ring node keeps it
as the frames still to finish from before the reset, and their completions
leave STATUS[1] unchanged.

Either reset is asserted asynchronously and can fall just before a clock edge,
where two flops that sample one term of reset flops can each take the value
from before or after the reset. No handshake toggle or Gray pointer that the
other domain samples can therefore move without its data. The table queue
stages a push and its entry in flops without reset (staged, staged_entry),
and one cycle later loads the entry and moves write_gray together. The snapshot
and the status word are loaded on the answer and the send as before, and their
toggles (snapshot_acknowledge, status_request) move one cycle later, from flops
without reset (answer_staged, dismiss_staged, send_staged), and only while the
domain's reset-state flop (ring_active, core_active) is still 1. A reset that
cuts the load clears that flop before the next edge, so the toggle stays where
it was. The Verification chapter, section Reset cuts at the crossings, gives the
check of this structure.

The other registers without reset that sample terms of reset flops are harmless
at such a cut, for the reasons below.

=================================== ===============================================================
Registers                           Why a cut leaves them harmless
=================================== ===============================================================
snapshot_request                    a toggle without data; after a core reset a request left over is
                                    acknowledged unanswered
read_gray                           moves once an entry has reached the table; if it stays, the core
                                    writes the entry again after its reset, with the same value
status_acknowledge                  every ring register that takes the status word is reset with it
ring_wipe, core_settled             one flop each, whose value is either outcome of the reset
command, address, table_accepted,   used only while addressed, which the ring reset clears
payload_low, read_high
table_write_index, table_write_data used only while table_write_valid, which the core reset clears
hold_target                         used only while hold_active, which the core reset clears
data registers of the core units    qualified by valid and state flops of the same domain, which the
                                    core reset clears
=================================== ===============================================================


Wide derivative trencher_vr_w1
------------------------------

trencher_vr_w1 keeps the pipeline, the cycle names and every interface between
units. Only the sizes and the skip engine's mask build differ.

Word w (0 to 255) of a row pair holds columns 2w and 2w+1 of both rows, at
address {slot[1:0], w[7:1]} of its bank, so each 512x32 bank holds four
row-pair slots of 128 words. occupancy[slot*1024 + row*512 + column] is the
occupancy bit of one voxel, 4,096 bits in all, under 32 clock gates of 128
bits (one per slot, row and quarter row). A dense row pair of 512 columns is
written in 256 cycles.

The skip engine builds a row pair's mask in three cycles instead of two:

========== =====================================================================
Cycle      Work
========== =====================================================================
shift      the two rows of the slot ORed into 512 column pairs and shifted by
           whole groups of 16 pairs into the staged mask
merge      the remaining 0 to 15 pairs of the shift and the 1,024-bit opaque mask
           applied; the live mask registered with a non-empty flag and a
           one-pair-left flag for each of its 32 groups of 16 pairs
start      the first two non-empty groups read from the registered flags into
           work and ahead, in the cycle in which the previous row pair issues
           its last pair
========== =====================================================================

Each later group is still found a cycle ahead, so a pair issues on every cycle
across groups, row pairs and scanlines. A row pair merges once the row pair
before it no longer reads the live mask, that is when all its groups left are
in work and ahead, or in its own start cycle when it has two groups or fewer.
A row pair whose slot is loaded while the engine is idle has its first pair in
the issue registers in R+4 (R+3 in the base), and count_fed is high in cycle
F+3 for every fed cycle F (F+2 in the base). The three cycles before the first
issue count as fed. An opaque report reaches the row pairs that merge after it,
where in the base it reaches those loaded after it.

=============== ======== ================================================
Register        Bits     Contents
=============== ======== ================================================
staged_lane0/1  2 x 512  enabled lanes of the next row pair, by pair
lane0/1_live    2 x 512  enabled lanes of the live pairs being issued
live_groups     32       non-empty groups of the live mask
opaque          1,024    opaque pixels of the current scanline, by pixel
work_lane0/1    2 x 16   pairs left in the group being drained
ahead_lane0/1   2 x 16   next non-empty group
=============== ======== ================================================

The staged and live masks each sit behind 8 clock gates of about 132 to 136
flip-flops, so that each gate's branch stays within a tap's span. The search
over 32 groups counts, in one prefix tree, the non-empty groups
below each group up to two, so that the first and second groups are found
side by side. Each scanline slot holds 1,024 pixels, 512 words in each of its
two SRAMs, and is cleared in 512 cycles. The resampler forces to zero a sample
whose column lies outside 0 to 511, and the warp reads pixels 0 to 1,023.
