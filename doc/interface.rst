Interface
=========

trencher-vr is seen at its ports as an AXI4-Stream slave for voxel rows, an AXI4
write master towards frame memory, a node on the 16-bit control ring, and the scan
ports. This chapter defines everything that can be observed there, fully enough
to build a testbench and a reference model from it. The arithmetic of every
pixel is given in `Arithmetic`_ and is bit exact.

Ports
-----

=================== ===== ====== ========= ==============================================
Port                Dir   Width  Clock     Description
=================== ===== ====== ========= ==============================================
clk                 in    1                core clock, 78 MHz
rst_n               in    1      async     core reset, active low, ARESETn of both AXI interfaces
ring_clk            in    1                ring clock, 20 MHz, asynchronous to clk
ring_rst_n          in    1      async     ring reset, active low
s_axis_tvalid       in    1      clk       voxel stream valid
s_axis_tready       out   1      clk       voxel stream ready
s_axis_tdata        in    64     clk       voxel stream data
s_axis_tkeep        in    8      clk       byte qualifiers of data beats
s_axis_tlast        in    1      clk       last beat of a row pair
s_axis_tuser        in    2      clk       frame markers on a header beat
m_axi_awvalid       out   1      clk       write address valid
m_axi_awready       in    1      clk       write address ready
m_axi_awaddr        out   32     clk       burst start address, 8-byte aligned
m_axi_awlen         out   8      clk       beats minus one, at most 15
m_axi_awsize        out   3      clk       always 3 (8 bytes)
m_axi_awburst       out   2      clk       always 1 (INCR)
m_axi_wvalid        out   1      clk       write data valid
m_axi_wready        in    1      clk       write data ready
m_axi_wdata         out   64     clk       two RGBA8 pixels
m_axi_wstrb         out   8      clk       0x0F, 0xF0 or 0xFF
m_axi_wlast         out   1      clk       last beat of a burst
m_axi_bvalid        in    1      clk       write response valid
m_axi_bready        out   1      clk       high from the third clk edge after rst_n rises
m_axi_bresp         in    2      clk       write response
ring_in_valid       in    1      ring_clk  flit valid from the previous node
ring_in_data        in    16     ring_clk  flit from the previous node
ring_out_valid      out   1      ring_clk  flit valid to the next node
ring_out_data       out   16     ring_clk  flit to the next node
scan_en             in    1                scan shift enable, also the clock gates' test enable
test_mode           in    1                bypasses the reset synchronisers
scan_in             in    8      clk       scan chain inputs, bit 7 on ring_clk
scan_out            out   8      clk       scan chain outputs, bit 7 on ring_clk
=================== ===== ====== ========= ==============================================

In functional operation scan_en and test_mode are held low. The scan chains are
stitched after placement, so in the RTL scan_in is unread and scan_out is tied
low.

Voxel stream
------------

A frame arrives as a sequence of row pairs. A row pair is one AXI4-Stream packet
and carries two adjacent voxel rows of one slice, which together feed one
intermediate scanline. The slices of a scanline arrive front to back, and the
scanlines of a frame in order from scanline 0. A packet is a header beat, then
any number of runs, with TLAST on its last beat.

Header beat

========= ============ =======================================================
Bits      Field        Meaning
========= ============ =======================================================
9:0       shift        signed pixel position of voxel column 0 (two's complement)
13:10     weight_x     weight of the right-hand column, in sixteenths
17:14     weight_y     weight of row 1, in sixteenths
18        scanline_end this row pair is the last slice of its scanline
63:19     reserved     ignored
========= ============ =======================================================

On the header beat, TUSER[0] marks the first row pair of a frame and TUSER[1]
the last. A row pair with TUSER[1] also ends its scanline, whatever bit 18
says. TUSER is ignored on all other beats.

Each run is a descriptor beat followed by data beats.

========= ============ =======================================================
Bits      Field        Meaning
========= ============ =======================================================
7:0       first        first column of the run
15:8      last         last column of the run, inclusive
16        row          0 or 1
63:17     reserved     ignored
========= ============ =======================================================

The data beats cover the 8-column groups from first/8 to last/8, one beat per
group, in increasing order. Byte i of the beat for group g (TDATA[8i+7:8i])
belongs to column 8g+i. A byte is stored when its column lies in [first, last]
and its TKEEP bit is set. Other bytes are ignored. A descriptor whose last is
below its first has no data beats and stores nothing. Runs of a row may come in
any order; where two runs cover one voxel, the later one is stored. A packet
that ends (TLAST) before its declared data beats have arrived closes the row
pair with what was stored, the bytes of the TLAST beat included. A descriptor
beat with TLAST stores nothing. TKEEP is ignored on header and descriptor beats.
Where two runs cover one voxel, the byte of the later run is stored only if its
TKEEP bit is set; otherwise the earlier byte stays.

Voxels that no run stores are transparent. Nothing is ever filled in: a voxel
keeps no value from an earlier row pair.

The block accepts up to one beat per cycle. A header beat costs one cycle, a
descriptor beat one cycle, and a data beat one cycle for each of its two
4-column halves that holds a stored byte (one cycle if neither does). A byte
counts as stored here when its column is in the run and its TKEEP bit is set,
even if a later run overwrites it. A dropped beat costs one cycle. A dense row
pair therefore takes 128 cycles of data, and a sparse one takes time in
proportion to its runs. The costs are those of the loader, which takes beats
from an input buffer of three, so a beat can be taken before the loader is free.
Four row pairs are buffered, a header alone counting as one, and the input
buffer holds up to three further beats, so the stream can run three row pairs
ahead of compositing.

A frame is open from a header with TUSER[0] to the end of the row pair with
TUSER[1]. TUSER[0] is taken only while no frame is open, and is ignored inside
one. Packets that arrive while no frame is open and whose header lacks TUSER[0]
are accepted and dropped whole, which is what happens after a core reset until
the source starts a frame. A header with TUSER[0] waits in the input buffer, which takes it
and up to two further beats, until a frame start is possible: CTRL.enable is 1, fewer than two frames are in flight, the ring domain
is out of reset and has answered the parameter snapshot (see `Frames`_).

Frames
------

A frame start takes a snapshot of the frame registers (THRESHOLD, FRAME_BASE,
FRAME_STRIDE, SCREEN, WARP_U0, WARP_UX, WARP_UY, WARP_FV) through a request and
acknowledge handshake with the ring domain. The frame uses these values to its
end, so registers written after STATUS.snapshots has counted its snapshot apply
to the next frame. Two frames can be in flight: the warp and frame writer can be
finishing frame N while frame N+1 is composited. Each frame has its own snapshot.

A frame of H scanlines produces H-1 screen rows (bands). Band y is made from
intermediate scanlines y and y+1 once both are finished, and is written to
screen row y. A scanline is finished when the write-back of its last composited
pixel has taken place, so the warp never reads a pixel before its last slice is
blended. A frame of one scanline writes nothing. A frame is done when the
response to its last burst has been taken, or, for a frame that writes nothing,
when its last band (or its one scanline) has left the warp. FRAMES_DONE then
counts it.
Frames are done in the order they started. After a reset of either domain, no
snapshot is answered before the second status word from the core has arrived.

Writes to frame memory
----------------------

Screen pixel x (0 to W-1) of row y is written at byte address

  FRAME_BASE + y * FRAME_STRIDE + (SCREEN.x0 + x) * 4   (modulo 2^32)

as four bytes R, G, B, A from low address to high. FRAME_BASE and FRAME_STRIDE
are taken with bits 1:0 as zero. A beat carries the two pixels of one 8-byte
aligned doubleword: a pixel whose address has bit 2 clear goes in bytes 0 to 3
(WSTRB 0x0F), otherwise in bytes 4 to 7 (0xF0), and a beat with both pixels of
the row has WSTRB 0xFF. Bytes whose strobe is low carry zeros.

Each row is written with INCR bursts of 8-byte beats in address order. A burst
starts where the previous one ended (the first at the row's first doubleword)
and has min(16, doublewords left in the row, doublewords left before the next
4 KB boundary) beats, so no burst crosses 4 KB. The sequence of bursts and
beats is therefore fixed by the registers. W beats may be presented before their
burst's AW is accepted and never interleave between bursts. Rows are written in
increasing y and frames in order. A width of zero writes nothing. Addresses
wrap at 2^32, and a wrapped row is split at the 4 KB boundary at address 0
like any other. While AWREADY and WREADY are high, a band leaves at one pixel
per cycle: its last beat comes at most P + 2 cycles after its first, for the P
pixels after the first beat.

Every response is counted in B_RESPONSES, and every response other than OKAY
also in B_ERRORS. An error response does not stop the frame, which goes on and
is counted as done. In the f1 and m1 revisions it also sets STATUS[3] (see
`Write error`_), and in the m1 revisions it can hold later frame starts (see
`Hold on write error`_).

Ring node
---------

The ring carries 16-bit flits with no back-pressure. Every flit that enters on
ring_in leaves on ring_out exactly one ring_clk cycle later, either unchanged or
replaced by this node's response. A packet is three flits on consecutive cycles
with ring_in_valid high: a header, then the payload's bits 15:0, then bits 31:16.

Header flit

========= ============ =======================================================
Bits      Field        Meaning
========= ============ =======================================================
7:0       address      register address, or the table index for command 2
11:8      node         node address; this node is 4'h2
14:12     command      request: 0 read, 1 write, 2 table write;
                       response: the status below
15        request      1 for a request, 0 for a response
========= ============ =======================================================

The node answers every request flit group whose node field is 4'h2 and request
bit is 1, in place: the header leaves with request 0, the same node and address,
and the status in bits 14:12; the payload leaves as the read data (command 0,
and 0 for a read answered with status 2) or as received (every other command). All other packets, responses among them, pass
unchanged. The status is decided when the header arrives, and a write takes
effect when its third flit has arrived. After a gap in ring_in_valid the next
valid flit is taken as a header. A packet whose valid drops before its third
flit has no effect, although its header has already left as a response, so
senders must send packets whole.

========= ================================================================
Status    Meaning
========= ================================================================
0         done
1         refused (table write while the core is not idle, see below)
2         no such register, a write to a read-only register, or an unknown command
========= ================================================================

Registers
---------

All registers are 32 bits and live in the ring domain. Counters in the core
domain are copied to the ring domain continuously through a handshake, so a read
returns a value at most 2 us old, and reads 0 for up to 2 us after a ring reset.
The first status word after a ring reset can have been taken before the reset
began, so a read whose header arrives in the first ten ring_clk cycles after the
reset ends can return STATUS[0], STATUS[3] or a counter as they were then.
During a core reset, and for up to 2 us after it ends, the counters at 0x10 to
0x15 can read their values from before it. STATUS[1] counts only the frames
whose snapshot was answered since the last ring reset. STATUS[0] can read 1 for
up to 2 us after a snapshot is answered, while STATUS[1] already reads 1. Unused
bits read as zero.

======= ============== ====== =========== =============================================
Address Name           Access Reset       Fields
======= ============== ====== =========== =============================================
0x00    CTRL           RW     0           [0] enable: frame starts are taken only while 1,
                                          [1] hold on write error (m1 revisions)
0x01    STATUS         RO     0           [0] core idle, [1] frame in flight,
                                          [2] core out of reset, [3] write error
                                          (f1 and m1 revisions), [15:8] snapshots
                                          (count)
0x02    THRESHOLD      RW     0x000000FF  [7:0] opacity at which a pixel is held
0x03    FRAME_BASE     RW     0           [31:2] byte address of screen pixel (0, 0)
0x04    FRAME_STRIDE   RW     0           [31:2] bytes from one screen row to the next
0x05    SCREEN         RW     0           [9:0] width W, [25:16] x0
0x06    WARP_U0        RW     0           [23:0] u at (0, 0), signed, 8 fraction bits
0x07    WARP_UX        RW     0x00000100  [23:0] u step per screen pixel, signed
0x08    WARP_UY        RW     0           [23:0] u step per screen row, signed
0x09    WARP_FV        RW     0           [3:0] weight of scanline y+1, in sixteenths
0x10    FED_CYCLES     RO     0           cycles in which the lanes were fed
0x11    LANE_SAMPLES   RO     0           lane samples issued (two per pair)
0x12    LIVE_SAMPLES   RO     0           lane samples with the lane enabled
0x13    FRAMES_DONE    RO     0           frames done
0x14    B_RESPONSES    RO     0           write responses taken
0x15    B_ERRORS       RO     0           write responses other than OKAY
0x16    TABLE_REFUSED  RO     0           table writes answered with status 1
======= ============== ====== =========== =============================================

Counters at 0x10 to 0x15 and the write error flag behind STATUS[3] are reset by
rst_n, and TABLE_REFUSED and STATUS[15:8] by ring_rst_n. Counters wrap at 2^32
(STATUS[15:8] at 256).

A cycle is fed when the row pair at the head of compositing has been loaded
completely, still holds a pixel pair that is live, not yet issued and not
wholly in the opaque mask, and its scanline's slot is cleared and ready. Fed cycles are counted apart from issue,
so any cycle in which a fed lane issues nothing lowers LANE_SAMPLES over
FED_CYCLES below 2.

A pair whose enabled pixels have all reached the threshold may be skipped, but
the opaque mask follows write-back by several cycles, so LANE_SAMPLES and
LIVE_SAMPLES lie between two bounds. The upper bound counts every pair with a
live pixel. The lower bound counts only the pairs with a live pixel that had not
reached the threshold at the end of the scanline's earlier row pairs. For
LIVE_SAMPLES each bound counts the live pixels of its pairs.

Write error
-----------

In the f1 revisions (trencher_vr_f1, trencher_vr_eco_f1), the m1 revisions
(trencher_vr_m1, trencher_vr_eco_m1) and the area derivative trencher_vr_a1,
which has the m1 function, STATUS[3] reads 1 once a write response
other than OKAY has been taken since the last rst_n, and only the next rst_n
clears it. Like the other status bits it is a copy, of the age that Registers
gives. In trencher_vr, trencher_vr_eco and trencher_vr_90 it always reads 0.
B_ERRORS counts the same responses in every level.

The core domain keeps the error in a sticky flag and sends it in every status
word, together with the idle flag and the count of frames done. STATUS[0] and
STATUS[3] therefore always come from the same status word. The flag is set no
later than the cycle in which the response that it records can make the core
idle, so a STATUS read that shows the core idle after a frame also shows any
error among that frame's responses. B_ERRORS cannot be used for this, because
its copy reaches the ring domain with only one status word in six.

For a response taken at the clk edge that ends cycle T (BVALID, BREADY high and
BRESP other than OKAY), the core domain changes as follows.

======= ==================================================================
Cycle   Change
======= ==================================================================
T+1     the response is registered in the frame writer
T+2     the error is registered in the ring node (error_step)
T+3     the write error flag reads 1. If the response was the last one owed
        by the oldest frame, that frame is done (frame_done).
T+4     the core's frame count, the idle term of the status word, drops
T+5     the count of frames done rises
======= ==================================================================

A status word samples the flag, the idle term and the count of frames done in
the same cycle, and the flag leads the idle term by one cycle. The ring domain
sees a frame done through the count, so STATUS[1] can drop only with a word that
already carries the flag.

================================ ============================================================
STATUS read                      STATUS[3]
================================ ============================================================
[1:0] = 01 after a frame         1 if any response of that frame, or an earlier one since
                                 rst_n, was not OKAY
[1] = 0 after a frame            as for [1:0] = 01
[0] = 0 or [1] = 1               may already show an error of a frame still in flight
================================ ============================================================

================== ===========================================================================
Reset              STATUS[3]
================== ===========================================================================
rst_n alone        The flag is cleared. STATUS[3] reads 0 within one ring_clk cycle of
                   STATUS[2] showing the core in reset, as STATUS[0] does, and stays 0 until
                   an error response is taken after the reset ends.
ring_rst_n alone   The flag is kept. STATUS[3] reads 0 until the first status word after the
                   reset, which arrives within 2 us, and then the flag again. No status word
                   arrives in the first four ring_clk cycles after the reset ends, so a read
                   whose header arrives in one of them reads STATUS[0] and STATUS[3] as 0.
both               The flag is cleared, and STATUS[3] reads 0 until an error response is
                   taken after the resets end.
================== ===========================================================================

Hold on write error
-------------------

In trencher_vr_m1, trencher_vr_eco_m1 and trencher_vr_a1, CTRL[1] holds new
frame starts after a write error. While CTRL[1] is 1 and STATUS[3] reads 1, the ring node answers no
parameter snapshot, exactly as while CTRL[0] is 0. A header with TUSER[0] then
waits in the input buffer, and STATUS[15:8] does not count. A frame whose snapshot
was already answered runs to its end and is counted as done. The hold changes
neither B_ERRORS nor STATUS[3]. A write of CTRL takes effect for both bits when
its third flit has arrived, so a write of CTRL[1] to 0 releases a held start as
a write of CTRL[0] to 1 releases one. In the other levels CTRL[1] reads 0 and
a write to it is ignored.

The hold uses the same term as bit 3 of a STATUS read: the ring domain's copy of
the write error flag while the status is fresh. It does not use the flag
itself. The flag is set in the third core cycle after the response (see `Write
error`_), and the first status word loaded after that carries it to the ring
domain, within 2 us of the response. A snapshot answered before that word
arrives starts its frame, which runs to its end. From the word's arrival,
STATUS[3] reads 1 and no snapshot is answered while CTRL[1] is 1. A STATUS read
that returns bit 3 set while CTRL[1] is 1 therefore guarantees that no later
snapshot is answered until CTRL[1] is written 0 or rst_n clears the flag.

A table write that arrives while a start is held is refused (status 1) and
counted in TABLE_REFUSED, as with CTRL[0] at 0, because the core is not idle
while a frame start waits.

================== ===========================================================================
Reset              CTRL[1] and the hold
================== ===========================================================================
rst_n alone        CTRL[1] keeps its value. The flag is cleared, and STATUS[3] reads 0 from the
                   time STATUS[2] shows the core in reset, so the hold is off. A start held at
                   the reset is abandoned with the rest of the core. The next status word
                   carries the cleared flag, so the first frame start after the reset is
                   answered with CTRL[1] still 1, and only a new error response holds starts
                   again.
ring_rst_n alone   CTRL[1] and CTRL[0] read 0. The flag is kept in the core and reaches STATUS[3]
                   again with the first status word after the reset. A held start keeps waiting,
                   now for CTRL[0]. No snapshot is answered before the second status word after
                   the reset, so a start answered after CTRL = 3 is written again is held on the
                   kept flag.
both               CTRL[1] reads 0 and the flag is cleared. A held start is abandoned.
================== ===========================================================================

A driver uses the hold as follows.

1. It writes CTRL = 3 (enable and hold) before the first frame.
2. It reads STATUS after each frame. A read that shows the core idle with no
   frame in flight (STATUS[1:0] = 01) and STATUS[3] at 0 shows that every frame
   answered so far was written without an error response. The driver keeps STATUS[15:8] of that
   read.
3. Once a read shows STATUS[3] at 1, no further snapshot is answered. The driver
   reads STATUS until STATUS[1] is 0, so that every frame already started is
   done. The error lies in one of the frames answered after the last read of
   step 2. Their number is STATUS[15:8] of this read less the kept count,
   modulo 256. With one frame at a time it is the last frame.
4. To go on, it either resets the core with rst_n, or writes CTRL = 1. rst_n
   clears the flag and the core counters and leaves CTRL = 3 in force for the
   next error. The held frame is abandoned with the core and must be sent again.
   A write of CTRL = 1 releases the held start at once, but STATUS[3] then stays
   1 until the next rst_n, so a later error shows only in B_ERRORS, and setting
   CTRL[1] again holds every start.

Classification table
--------------------

The table has 256 entries of 32 bits: [7:0] opacity a, [15:8] red tint,
[23:16] green tint, [31:24] blue tint. Command 2 writes the payload to entry
`address`. Its contents after power-up are undefined, and no reset changes them.

A table write is accepted (status 0) only while the ring domain sees the core
idle, no frame is in flight, and the four-entry write queue has room. The core
is idle when it is out of reset, no frame is open or in flight, and no frame
start is waiting; STATUS[0] shows the ring domain's synchronised copy. A frame
start waits from the cycle in which its header reaches the loader, at the
earliest the third core cycle after the header is taken, until its snapshot is
answered. The core
writes queued entries to the table at one per cycle whenever the lanes are idle,
so a stream of table writes at the ring's rate is never refused for room. The
snapshot is answered only between packets, so a write accepted at its header is
queued before any snapshot answered after it. Otherwise it is
refused (status 1), has no effect, and TABLE_REFUSED counts it. A frame is in
flight from the cycle the ring node answers its snapshot until the ring domain
has seen it done. An accepted write is queued and reaches the table before the
first pixel of the next frame is composited, so every frame uses exactly the
writes accepted before its snapshot. Accepted writes are applied in order and
are never lost by a reset of one domain alone.

Arithmetic
----------

lerp(p, q, w) = (p * (16 - w) + q * w + 8) >> 4, for w in 0 to 15.

Resampling. For a row pair with shift s, the voxel v(r, c) of row r and column c
is its stored byte, or 0 when it is not stored or c lies outside 0 to 255.
Pixel p (0 to 511) of the scanline takes columns c0 = p - s and c0 + 1:

  col(c) = lerp(v(0, c), v(1, c), weight_y)
  sample = lerp(col(c0), col(c0 + 1), weight_x)

Pixel p is live for the row pair when any of v(0, c0), v(0, c0+1), v(1, c0),
v(1, c0+1) is stored. Only live pixels are composited; a pixel that is not live
is left unchanged by that row pair. Pixels exist only from 0 to 511, so a stored
voxel whose footprint pixels fall outside that range is not composited there.

Classification. The entry e = table[sample] gives opacity a and tints t. The
premultiplied color is c = (t * a + 128) >> 8 for each of red, green and blue,
and the transparency step is m = 256 - a.

Compositing. A scanline slot word holds premultiplied red, green and blue and the
transmittance T, as [7:0] R, [15:8] G, [23:16] B, [31:24] T. A cleared word is
R = G = B = 0 and T = 255, and every scanline starts cleared. For each live
pixel, in stream order of its row pairs::

  if 255 - T >= THRESHOLD: the word is left unchanged
  else: C' = min(255, (C * 256 + T * c + 128) >> 8) for C in R, G, B
        T' = (T * m) >> 8

Warp. For screen row y and pixel x, u = WARP_U0 + y * WARP_UY + x * WARP_UX,
taken modulo 2^24 as a signed 24-bit number. The integer part i = u >> 8
(arithmetic) and the weight w = u[7:4]. With I_y the finished scanline y, and
I_y[k] the cleared word for k outside 0 to 511, each channel X of R, G, B, T is

  top    = lerp(I_y[i].X, I_y[i+1].X, w)
  bottom = lerp(I_y+1[i].X, I_y+1[i+1].X, w)
  out.X  = lerp(top, bottom, WARP_FV)

and the pixel written is R, G, B and A = 255 - out.T.

Resets
------

rst_n and ring_rst_n are asserted asynchronously and released through a
two-stage synchroniser in their own domain. Each must be held low for at least
16 ring_clk cycles (800 ns), alone or together; that covers the synchronisers of
both domains and the return to idle of every handshake between them. A reset
ends at the second rising edge of its own clock after the pin rises. The
registered ready and valid outputs of that domain can first be high after the
third rising edge of its clock after the pin rises, m_axi_bready is high from
that edge on, and ring_in is taken from that edge on.

While rst_n is low and until its reset ends, s_axis_tready, m_axi_awvalid,
m_axi_wvalid and m_axi_bready are low. While ring_rst_n is low and until its
reset ends, ring_out_valid is low and ring_in is ignored.

=================== ========================================================
Reset               Effect
=================== ========================================================
rst_n alone         Every core register is reset. Frames in flight are abandoned:
                    no further bursts or responses belong to them, and the
                    interconnect and the stream source are reset with the core.
                    The scanline slots are cleared again before first use. The
                    ring registers, the table contents and accepted table writes
                    are kept. The ring domain sees the core leave and return, and
                    counts no frame of the core as in flight after it. STATUS[1]
                    reads 0 within one ring_clk cycle of STATUS[2] showing the core
                    in reset.
ring_rst_n alone    Every ring register is reset, so CTRL.enable is 0 and no new
                    frame starts until it is set again. Frames already started in
                    the core complete with their snapshots. Table writes already
                    accepted are kept. The core counters are kept.
both                The whole block is reset. The table contents are kept, and
                    table writes still queued are dropped. A table write accepted
                    at least 1 us before the core reset is in the table.
=================== ========================================================

The registers that one domain samples from the other (table queue words and
pointers, snapshot and status holding registers, handshake toggles) are reset
only while both domains are in reset, so a reset of one domain alone never
changes a value that the other domain is reading.

Requests that meet
------------------

================================================ ===========================================
Case                                             Outcome
================================================ ===========================================
A pixel live in consecutive row pairs issued     The later blend uses the earlier result,
on consecutive cycles                            exactly as if they were far apart.
The last pair of scanline j and the same pixel   The blends go to their own slots; scanline
of scanline j+1 on consecutive cycles            j+1 starts from a cleared word.
Table write during a frame                       Refused (status 1), counted, no effect.
Table write between a frame start and its        Refused, counted and without effect, or
snapshot answer                                  accepted and applied before that frame's
                                                 first pixel.
Table write answered done before a snapshot      Applied before that frame's first pixel.
Two frames in flight                             Each uses its own snapshot; rows of frame N
                                                 are all written before those of N+1.
Register write while a frame is in flight        Applies from the next snapshot.
Error response                                   Counted, and STATUS[3] set in the f1
                                                 and m1 revisions. The frame goes on.
Error response with CTRL[1] at 1 (m1 revisions)  Starts answered before the flag's status
                                                 word run. Later starts wait until CTRL[1]
                                                 is written 0 or rst_n.
Table write while a frame start is held          Refused (status 1), counted, no effect.
Two runs covering one voxel                      The later run's byte is stored.
================================================ ===========================================


Wide derivative trencher_vr_w1
------------------------------

trencher_vr_w1 takes rows of up to 512 columns and intermediate scanlines of
up to 1,024 pixels. Its header and descriptor beats and its SCREEN register
widen the fields that carry a column, a pixel or a screen position by one bit,
and the fields above them move up by that bit. Ports, register addresses,
protocols and every other field are those of the base.

Header beat

============= ======================================= ============== ============
Field         Meaning                                 trencher_vr_w1 other levels
============= ======================================= ============== ============
shift         signed pixel position of column 0       10:0           9:0
weight_x      weight of the right-hand column         14:11          13:10
weight_y      weight of row 1                         18:15          17:14
scanline_end  last slice of its scanline              19             18
reserved      ignored                                 63:20          63:19
============= ======================================= ============== ============

Descriptor beat

============= ======================================= ============== ============
Field         Meaning                                 trencher_vr_w1 other levels
============= ======================================= ============== ============
first         first column of the run                 8:0            7:0
last          last column of the run, inclusive       17:9           15:8
row           0 or 1                                  18             16
reserved      ignored                                 63:19          63:17
============= ======================================= ============== ============

SCREEN (0x05)

============= ======================================= ============== ============
Field         Meaning                                 trencher_vr_w1 other levels
============= ======================================= ============== ============
W             width                                   10:0           9:0
x0            pixel address of screen pixel 0         26:16          25:16
============= ======================================= ============== ============

The data beats cover the 8-column groups from first/8 to last/8 as in the base,
up to 64 groups a row. In the arithmetic, a voxel column outside 0 to 511 reads
as 0, pixel p runs from 0 to 1,023, and the warp reads the cleared word for k
outside 0 to 1,023. Screen pixel x is written at FRAME_BASE + y * FRAME_STRIDE
+ (SCREEN.x0 + x) * 4 as in the base, with x0 + x up to 2,047 pixels. The
shift lies between -1,024 and 1,023, so a stored voxel whose footprint falls
outside the scanline is not composited.
