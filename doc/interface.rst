=====================
Kaituna-EIS interface
=====================

Kaituna-EIS has three data interfaces on clk_core, a luma tap from the ISP, a read manager on the
NoC and a pixel stream to the encoder, and a register ring on clk_ring. This page specifies what is
seen at these ports and in the registers, in enough detail to verify the block from them. The
arithmetic behind the pixels and corrections is in the Kaituna-EIS specification.

Ports
=====

All signals are active high unless their name ends in ``_n``. Every output is driven by a flop or
is a constant.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 842 ps in func, 10 ns in shift
   * - clk_ring
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, asserted asynchronously, released through a synchronizer. It is also the
       ARESETn of the isp, noc and enc interfaces
   * - rst_ring_n
     - in
     - 1
     - async
     - ring reset, shared with the ring neighbours
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift mode. Opens every clock gate and holds the synchronized resets inactive
   * - scan_en
     - in
     - 1
     - static
     - 1 in shift mode
   * - scan_in
     - in
     - 16
     - both
     - chain inputs. Chains 0 to 14 on clk_core, chain 15 on clk_ring
   * - scan_out
     - out
     - 16
     - both
     - chain outputs, 0 in the RTL until the flow stitches the chains
   * - isp_tvalid
     - in
     - 1
     - clk_core
     - tap beat valid
   * - isp_tready
     - out
     - 1
     - clk_core
     - 1 whenever the core is out of reset
   * - isp_tdata
     - in
     - 32
     - clk_core
     - four luma pixels, pixel 0 in bits 7:0 to pixel 3 in bits 31:24
   * - isp_tdest
     - in
     - 1
     - clk_core
     - stream of the beat
   * - isp_tuser
     - in
     - 1
     - clk_core
     - first beat of a frame (beat 0 of line 0)
   * - isp_tlast
     - in
     - 1
     - clk_core
     - last beat of a line (not used, beats are counted)
   * - noc_arvalid
     - out
     - 1
     - clk_core
     - read address valid
   * - noc_arready
     - in
     - 1
     - clk_core
     - read address ready
   * - noc_araddr
     - out
     - 40
     - clk_core
     - byte address of the burst, a multiple of 16
   * - noc_arlen
     - out
     - 8
     - clk_core
     - beats of the burst minus 1, at most 19
   * - noc_rvalid
     - in
     - 1
     - clk_core
     - read data valid
   * - noc_rready
     - out
     - 1
     - clk_core
     - 1 whenever the core is out of reset
   * - noc_rdata
     - in
     - 128
     - clk_core
     - read data, the byte at the lowest address in bits 7:0
   * - noc_rresp
     - in
     - 2
     - clk_core
     - response, nonzero is an error
   * - noc_rlast
     - in
     - 1
     - clk_core
     - last beat of a burst (not used, beats are counted)
   * - enc_tvalid
     - out
     - 1
     - clk_core
     - output pixel valid
   * - enc_tready
     - in
     - 1
     - clk_core
     - encoder ready
   * - enc_tdata
     - out
     - 64
     - clk_core
     - one output pixel (see Encoder port)
   * - enc_tdest
     - out
     - 1
     - clk_core
     - stream of the pixel
   * - enc_tuser
     - out
     - 1
     - clk_core
     - first pixel of a stream's frame (first pixel of tile 0)
   * - enc_tlast
     - out
     - 1
     - clk_core
     - last pixel of a tile
   * - ring_in_valid
     - in
     - 1
     - clk_ring
     - ring beat valid
   * - ring_in_data
     - in
     - 32
     - clk_ring
     - ring beat
   * - ring_out_valid
     - out
     - 1
     - clk_ring
     - ring beat valid, 0 during ring reset
   * - ring_out_data
     - out
     - 32
     - clk_ring
     - ring beat
   * - irq
     - out
     - 1
     - clk_ring
     - interrupt, level, OR of the unmasked STATUS bits

The AXI4 read manager has no size, burst or ID ports. Every read is a full-width (16 byte) INCR
burst with ID 0.

ISP tap
=======

The ISP may send a beat in any cycle, and the core takes it, because isp_tready is 1 whenever the
core is out of reset. Beats of the two streams may be interleaved in any order. A line of a stream
is W/4 beats with isp_tlast on the last one, and a frame is H lines with isp_tuser on its first
beat. W and H are those of the pair the frame belongs to. Other framings are not supported.

A frame of a stream starts with a tuser beat and is complete after its H-th line. Beats outside a
frame, that is before a stream's first tuser, after the H-th line and of a stream that is not
enabled, are accepted and ignored.

Frames and pairs
================

A frame pair holds frame N of the enabled streams and one configuration copy, which every unit
uses for that pair (profiling, search, fit, fetch and warp). A pair collects frames from its first
tuser until it is done. A tuser of stream s is handled in this order:

#. If stream s still has an incomplete frame, that frame is abandoned and its pair is dropped.
#. If the other stream has an incomplete frame in the collecting pair and the pending copy
   disables that stream, that frame is abandoned and its pair is dropped.
#. If the frame would join or open a pair (below) while the stream's previous frame still waits
   for its pair to be done, or for the search to release the stream, it is an early frame.
#. If a pair is collecting frames, stream s is enabled in its copy and has no frame in it yet,
   the frame joins that pair.
#. Otherwise, if stream s is enabled in the pending copy, and no pair is collecting frames or
   stream s has a frame in the collecting one, the frame opens a new pair, and the pending copy
   becomes the pair's copy at this beat.
#. Otherwise the frame is ignored. A stream enabled while a pair without it collects frames
   therefore starts with the next pair.

A pair is done when every stream enabled in its copy has a complete frame in it. pair_done follows
4 cycles after the later last tap beat of the pair.

A dropped pair is neither searched nor warped and is not counted in FRAMES. Its frames are
discarded and the remaining beats of an incomplete one are ignored. The stream whose frame was
abandoned restarts, and so does the other stream if its frame in the pair was incomplete. A
complete frame of the other stream stays as that stream's previous profile.

Early frames
------------

Each stream has two profile macros, and frame N+1 overwrites the macro of frame N-1, so frame N+1
must wait until frame N's pair is done and its search has released the stream. An early frame sets
STATUS.early[s], is not profiled, takes no part in a pair and is not warped, and the stream
restarts. The minimum vertical blanking that avoids early frames is derived in the specification,
section Minimum vertical blanking.

Because an early frame takes no part in a pair, a frame of the other stream from the same period
opens a pair without it, and stream s's next frame joins that pair. The other stream's next frame
then finds its previous frame still waiting for that pair and is early in turn, and the pairs after
that are aligned again.

If the previous frame waits in a pair that another enabled stream has not joined at all, the pair
is also dropped. An enabled stream whose camera sends nothing therefore makes every other frame of
the other stream early, and no pair is warped. A camera that stops in the middle of a frame keeps
that frame's pair collecting, so every frame of the other stream is early. In both cases software
sees STATUS.early and disables the silent stream. Once the commit has reached the core, the other
stream's next frame opens a pair without the silent stream, or, if it is early and drops a pair
that the silent stream never joined, the frame after it does. The pair that holds a stopped
camera's incomplete frame is dropped at that next frame (rule 2 above). A stream enabled by the
same commit starts in the same way, with its next frame.

Restarts
--------

A stream restarts after a core reset, when its enable differs from that of the last pair opened, a
dropped one included, when the geometry of a pair differs from the previous pair's (both streams
restart), after an early frame and after a dropped pair as described above. After a restart the stream's next profiled frame has no
previous profile, so it is not searched. In the pair of that frame the stream's correction state
is set to zero, its correction is the zero correction, and it raises no late error. The frame
after that is searched again.

NoC read port
=============

The read manager follows AXI4. noc_arvalid stays high with a stable address and length until
noc_arready is seen. Every address is a multiple of 16, every burst has 1 to 20 beats and no burst
crosses a 4 KB boundary. A burst is issued at most every other cycle, and up to 72 bursts are
outstanding. noc_rready is 1 whenever the core is out
of reset, so the NoC may return data at any rate. Data must return in request order with
arlen + 1 beats per burst, as AXI requires for one ID. A nonzero noc_rresp sets STATUS.noc_error
and the beat is written to the banks as received. Addresses stay within the planes of the frame,
from base to base + (H-1) x stride + W - 1 for luma and base to base + (H/2-1) x stride + W - 1
for chroma.

The NoC port resets with rst_core_n. Read data of bursts issued before a core reset must not be
returned after it.

Encoder port
============

The warp sends one pixel per beat under the AXI4-Stream rules. enc_tvalid stays high with stable
data until enc_tready is seen, and enc_tready may be low in any cycle. Stalls of any length lose no
pixel.

.. list-table:: Encoder beat
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - Y
     - luma, unsigned 8.8
   * - 31:16
     - Cb
     - blue difference, unsigned 8.8
   * - 47:32
     - Cr
     - red difference, unsigned 8.8
   * - 63:48
     -
     - zero

A pair's output is its tiles in raster order, 256 x 16 pixels each, with the streams alternating by
tile when both are in the pair (stream 0 tile n, stream 1 tile n, stream 0 tile n+1). Pixels of a
tile are in raster order. enc_tdest is the stream, enc_tuser is 1 on the first pixel of tile 0 of
each stream's frame, and enc_tlast is 1 on the last pixel of every tile. With enc_tready high and
both streams in the pair, the pixels of a pair follow one per clock from its first to its last, at
NoC read latencies up to 2,000 cycles. A pair that is skipped sends nothing.

Register ring
=============

A packet is two beats in consecutive clk_ring cycles with ring_in_valid high, a header and then a
data beat. While ring_in_valid stays high, beats alternate between header and data.

.. list-table:: Ring header
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - read
     - 1 for a read, 0 for a write
   * - 30
     - done
     - set by the target node
   * - 29:24
     - node
     - node id, 0x15 for this block
   * - 23:8
     -
     - zero, ignored
   * - 7:0
     - address
     - byte address of the register, bits 1:0 ignored

The data beat carries the write data, or for a read the value that the target puts in.

The node passes every beat from ring_in to ring_out with one clk_ring cycle of latency. A beat on
ring_in in cycle c is on ring_out in cycle c+1. A packet with this node's id and done = 0 is
executed. The node sets done in the header it passes on, and for a read it replaces the data beat
with the register value, read at the edge at which the header arrives. A write takes effect at the
edge at which the data beat arrives, so the header of the next packet already sees it. Packets for
other nodes and packets with done = 1 pass unchanged.

A header followed by a cycle without valid is a lone header. The node cannot hold it back, because
it has already passed it on when the missing data beat shows. A lone header is therefore passed
on (with done set if it was addressed to this node) and nothing is executed. Ring masters drop a
lone header that comes back to them.

Registers
=========

Addresses are byte addresses. Unused bits read 0 and ignore writes. Writes to addresses not listed,
and to read-only registers, are ignored, and reads of addresses not listed return 0. Access types
are RW (read and write), RO (read only), W1C (sticky, write 1 to clear) and CMD (write 1 to start,
reads the busy state).

.. list-table::
   :header-rows: 1
   :widths: 8 13 8 11 7 53

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00
     - CTRL
     - 0
     - 0
     - RW
     - en0, stream 0 enable
   * -
     -
     - 1
     - 0
     - RW
     - en1, stream 1 enable
   * -
     -
     - 8
     - 0
     - CMD
     - commit. Writing 1 commits the working registers. Reads 1 while a transfer to the core is
       queued or in flight
   * - 0x04
     - GEOM
     - 11:0
     - 3840
     - RW
     - width in pixels, a multiple of 256 from 256 to 3840
   * -
     -
     - 27:16
     - 2160
     - RW
     - height in lines, a multiple of 16 from 16 to 2160
   * - 0x08
     - FILTER
     - 7:0
     - 26
     - RW
     - k, filter gain in units of 1/256 (26 is about 0.1)
   * - 0x0C
     - ROLL_LIMIT
     - 15:0
     - 27451
     - RW
     - roll limit in Q20 radians (27,451 is 1.5 degrees). Writes above 27,451 store 27,451
   * - 0x10
     - WARP_DELAY
     - 24:0
     - 40000
     - RW
     - cycles from pair_done to the timed start of the warp
   * - 0x14
     - BASE_Y0_LO
     - 31:4
     - 0
     - RW
     - luma base of stream 0, address bits 31:4 (bits 3:0 read 0)
   * - 0x18
     - BASE_Y0_HI
     - 7:0
     - 0
     - RW
     - luma base of stream 0, address bits 39:32
   * - 0x1C
     - BASE_C0_LO
     - 31:4
     - 0
     - RW
     - CbCr base of stream 0, address bits 31:4
   * - 0x20
     - BASE_C0_HI
     - 7:0
     - 0
     - RW
     - CbCr base of stream 0, address bits 39:32
   * - 0x24
     - STRIDE0
     - 15:4
     - 3840
     - RW
     - line stride of stream 0 in bytes, a multiple of 16
   * - 0x28
     - BASE_Y1_LO
     - 31:4
     - 0
     - RW
     - luma base of stream 1, address bits 31:4
   * - 0x2C
     - BASE_Y1_HI
     - 7:0
     - 0
     - RW
     - luma base of stream 1, address bits 39:32
   * - 0x30
     - BASE_C1_LO
     - 31:4
     - 0
     - RW
     - CbCr base of stream 1, address bits 31:4
   * - 0x34
     - BASE_C1_HI
     - 7:0
     - 0
     - RW
     - CbCr base of stream 1, address bits 39:32
   * - 0x38
     - STRIDE1
     - 15:4
     - 3840
     - RW
     - line stride of stream 1 in bytes, a multiple of 16
   * - 0x40
     - STATUS
     - 5:0
     - 0
     - W1C
     - error bits, see Status bits
   * - 0x44
     - IRQ_MASK
     - 5:0
     - 0
     - RW
     - interrupt enables, one per STATUS bit
   * - 0x48
     - FRAMES
     - 15:0
     - 0
     - RO
     - pairs started by the warp, wraps
   * -
     -
     - 31:16
     - 0
     - RO
     - pairs skipped (overrun or replaced), wraps
   * - 0x4C
     - LATENCY
     - 19:0
     - 0
     - RO
     - cycles from the later last tap beat of the last searched pair to its fit_done, saturates
       at 0xFFFFF
   * - 0x50
     - CORR0_X
     - 31:0
     - 0
     - RO
     - current correction x of stream 0, signed Q8 pixels, sign-extended from 20 bits
   * - 0x54
     - CORR0_Y
     - 31:0
     - 0
     - RO
     - current correction y of stream 0, signed Q8 pixels
   * - 0x58
     - CORR0_ROLL
     - 31:0
     - 0
     - RO
     - current roll of stream 0, signed Q20 radians
   * - 0x5C
     - CORR1_X
     - 31:0
     - 0
     - RO
     - as CORR0_X, stream 1
   * - 0x60
     - CORR1_Y
     - 31:0
     - 0
     - RO
     - as CORR0_Y, stream 1
   * - 0x64
     - CORR1_ROLL
     - 31:0
     - 0
     - RO
     - as CORR0_ROLL, stream 1
   * - 0x7C
     - ID
     - 31:0
     - 0x4B450001
     - RO
     - block identifier

GEOM ignores the low bits written (width bits 7:0 and height bits 3:0 read 0) and then clamps the
value to its range, so a width written as 4,000 reads 3,840 and a height written as 8 reads 16.
The configuration registers (CTRL bits 1:0 to STRIDE1) are working registers. They reach the core
only with a commit, and they read back as written, not as the core uses them. A write of CTRL that
sets bit 8 updates the enables first, so the commit carries the new enables.

The CORR registers hold the correction the warp applies at present, that is the one made current
at the last timed start.

Status bits
===========

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Bit
     - Name
     - Set when
     - Outcome
   * - 0
     - early0
     - a frame of stream 0 starts before the search of its previous frame has released the stream
     - frame not profiled, stream 0 restarts
   * - 1
     - early1
     - the same for stream 1
     - frame not profiled, stream 1 restarts
   * - 2
     - late0
     - stream 0's correction for a pair has not arrived at the timed start
     - pair warped with stream 0's current correction
   * - 3
     - late1
     - the same for stream 1
     - pair warped with stream 1's current correction
   * - 4
     - overrun
     - the warp is busy at a timed start, or a pair_done replaces a pending timed start
     - pair not warped, FRAMES.skipped counts, corrections unchanged
   * - 5
     - noc_error
     - a read beat has a nonzero noc_rresp
     - the beat is written as received

irq is registered from the OR of STATUS and IRQ_MASK and follows a change of either one clk_ring
cycle later.

Commit and snapshot
===================

A commit copies the working registers into the held registers on the ring side and starts a
four-phase transfer. The core copies the held registers into its pending copy as soon as the
request has crossed, and acknowledges. The ring side drops its request on the acknowledge, the core
drops the acknowledge when it sees the request low, and CTRL.commit reads 0 again once the ring
side sees the acknowledge low. The pending copy reaches the core within 4 clk_ring cycles of the
edge at which the data beat of the CTRL write arrives. The next pair to open takes it (see Frames
and pairs).

A commit written while a transfer is in flight is queued, one deep, and starts when the first
completes. It copies the working registers when it starts, so further commits written meanwhile
merge into it and it carries the latest values.

After a core reset, the core's pending copy is the reset configuration with both streams
disabled, so tap beats are ignored until the core has its configuration back. The core asks for it
with a resend request, and the ring side answers with a normal transfer of its held registers,
without copying the working registers. The resend reaches the core within 16 clk_ring cycles after
rst_core_n rises, or after rst_ring_n rises if that is later.

The core captures a snapshot continuously, made of FRAMES, LATENCY, the CORR values and the error
events since the last capture, and passes it to the ring side with a four-phase handshake. The
ring side updates the snapshot registers and ORs the error bits into STATUS. Events are collected
on the core side between captures and cleared at capture, so none is lost while both sides run. A
core value or event reaches the registers within 16 clk_ring cycles, and irq one cycle later. The
bound comes from one full handshake (two crossings into clk_ring of at most 4 cycles each and two
into clk_core of at most 4 clk_core cycles each) plus the crossing of the capture that takes the
event.

Resets
======

The minimum reset lengths are 16 clk_core cycles for rst_core_n and 4 clk_ring cycles for
rst_ring_n. The reasons are given in the specification, section Minimum reset lengths.

A core reset alone empties every pipeline and idles the three AXI interfaces. isp_tready and
noc_rready are 0 from the first clk_core edge after rst_core_n falls. enc_tvalid and noc_arvalid
are 0 from the third edge at the latest, and the neighbours ignore them meanwhile, because they
share the reset. After rst_core_n rises, isp_tready and noc_rready return to 1 within 4
clk_core cycles, and the first beat may be taken in the first cycle in which isp_tready is 1. The
next frame of each stream is the first after reset, without a previous profile, with zero
correction and without a late error. Error events collected on the core side but not yet captured
in a snapshot are lost. The ring registers keep their values, and the snapshot registers show the
last snapshot from before the reset until the first one after it. The core's pair counts, LATENCY
and current corrections restart from 0, and the first snapshot after the reset shows them so.

A ring reset alone returns every register to its reset value, clears STATUS and irq, drops a
queued commit and sets ring_out_valid to 0. The core keeps its committed configuration and keeps
running. A packet whose data beat arrives at the first clk_ring edge after rst_ring_n falls is
still executed, though that beat is not passed on, and a commit so written completes with the
registers as they stood before the reset. A commit transfer in flight keeps its request and held data until the core acknowledges,
and then completes. The held registers then take their reset values, as they do at once when no
transfer is in flight, so a later core reset alone brings the reset configuration, with both
streams disabled, into the core. The first
snapshot after the reset fills the snapshot registers and sets STATUS bits for events since the
previous capture. It can be a capture taken before the reset. The current values follow within 22
clk_ring cycles after rst_ring_n rises.

After rst_ring_n rises the node is quiet for 4 clk_ring cycles. Counting the first clk_ring edge at
which rst_ring_n is sampled high as cycle 1, a packet whose header arrives in cycles 1 to 4 is
dropped with its data beat, and nothing is passed on for it. A packet whose header arrives in
cycle 5 or later is handled.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - commit against a frame start
     - The pair opened by the tuser takes the pending copy of the transfer that completed before
       the edge at which the tuser beat is taken. A transfer that completes at that edge or later
       waits for the next pair.
   * - commit in the middle of a pair
     - The streams of the open pair keep the pair's copy. The new copy is taken by the next pair.
       If the commit disables a stream whose frame in the open pair is incomplete, the pair is
       dropped at the other stream's next tuser (see Frames and pairs).
   * - two commits in flight
     - The second is queued, one deep, and copies the working registers when it starts. A third
       merges into the queued one.
   * - register writes during a transfer
     - The transfer carries the held copy made at its start. The writes go with the next commit.
   * - resend and commit
     - One transfer runs at a time. A commit during a resend is queued, and a resend request
       during a commit is served after it with the held registers, which then hold that commit.
   * - W1C write and a status event on the same bit in one clk_ring cycle
     - The event wins and the bit stays 1.
   * - register read and a snapshot update in one clk_ring cycle
     - The read returns the value from before the update. The next read sees the update.
   * - IRQ_MASK write and a STATUS change
     - irq follows both one clk_ring cycle later.
   * - ring access against a ring reset
     - Packets in the reset and the 4 quiet cycles after it are dropped, except one whose data beat
       arrives at the first clk_ring edge after rst_ring_n falls. See Resets.
   * - ring access during a core reset
     - Handled normally. Register writes stay on the ring side, and a commit transfer waits for
       the core to leave reset and then completes.
   * - core reset during a commit transfer
     - The transfer completes. Until the resend after the reset has completed, the core
       acknowledges transfers without taking them, and the resend then brings the held data.
   * - ring reset during a commit transfer
     - The transfer completes with the held data of its start, and the held registers then take
       their reset values. A queued commit is dropped.
   * - core reset against ring registers, ring reset against the core
     - Neither disturbs the other domain beyond the handshakes described above.
   * - bank fill against warp read
     - They never meet on a stream's banks. A fill starts after the warp has finished reading the
       stream's previous strip, and a tile is warped only when its strip is filled (the bank rule).
   * - profile write against search read
     - They never meet on a macro. A frame that would overwrite a macro before the search has
       released it is an early frame.
   * - tuser of a stream with an incomplete frame
     - The incomplete frame is abandoned and its pair is dropped (see Frames and pairs).
   * - two frame starts in one cycle
     - They cannot meet, because the tap carries one beat a cycle.
   * - pair_done while the previous pair is searched or fitted
     - The new pair waits, one deep, with its own copy of the configuration. Its events are those
       of the correlator timing table with x one cycle before the previous pair's last
       search_release, and it is fitted after the previous pair. This happens at small geometries when an enable changes
       between pairs. One place is enough, because the next pair needs at least one more frame
       (1,024 cycles at 256 x 16), which outlasts the rest of the previous pair's search.
   * - pair_done while a timed start is pending
     - The pending pair is skipped with STATUS.overrun and FRAMES.skipped, and the new pair's
       delay starts.
   * - timed start while the warp is busy
     - The pair is skipped with STATUS.overrun and FRAMES.skipped.
   * - correction arriving after its timed start
     - The pair was warped with the previous correction and STATUS.late is set. The late
       correction is not applied to any later pair.
   * - encoder stall at a tile or stream switch
     - No cycle is lost beyond the stall and no pixel is lost.
