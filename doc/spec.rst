=========================
Kaituna-EIS specification
=========================

Kaituna-EIS stabilizes the two cameras of the dashcam SoC, the road camera on stream 0 and the
cabin camera on stream 1, each up to 3840 x 2160 at 60 frames per second. It measures how every
frame has moved against the previous one from a luma tap of the ISP, smooths the camera path, and
resamples each frame from DRAM with a fixed 10% crop zoom, so the encoder receives a steady
picture. Every frame is warped with its own correction and starts at a fixed offset from its
capture.

The block is one flat module, ``kaituna_eis``, in ASAP7 at 1.188 GHz (842 ps). It synthesizes to
about 77,500 cells around 20 SRAM macros, and it is built in two outlines. Revision A is placed at 50%
utilization. Revision B gives a strip of its north edge to the ISP and is placed at 56%.

Data flow
=========

A frame travels through the block in these steps:

* The ISP tap brings four luma pixels per beat on a 32-bit AXI4-Stream, with the stream on
  ``isp_tdest``. The profile unit bins each frame by four in both directions and accumulates four
  profiles, which are the column sums of the top and bottom halves and the row sums of the left
  and right halves.
* When the frames of both enabled streams are complete, the correlator searches each profile
  against the previous frame's over shifts of -64 to +64 binned entries and fits a parabola
  around the best shift.
* The motion fit turns the four shifts of a stream into a translation and a roll, filters the
  camera path, clamps it to the crop margin and computes the affine terms of the warp.
* The tile sequencer starts the warp of the frame pair a programmed number of cycles after its
  last tap beat, makes the new corrections current and cuts the output into tiles of 256 x 16
  pixels, alternating between the streams.
* For each tile the strip fetch unit reads a source strip of 24 luma lines and 12 CbCr lines,
  320 bytes each, from DRAM through a 128-bit AXI4 read manager on the NoC, and writes it into
  the stream's eight bank macros.
* The warp steps the affine source coordinates per output pixel, reads the 2 x 2 luma and chroma
  neighbourhoods from the banks, interpolates bilinearly and sends one pixel per clock on a 64-bit
  AXI4-Stream to the encoder.

While the warp reads one stream's tile, the other stream's banks are filled, so the NoC latency is
hidden and the encoder sees one pixel per clock across tiles and streams.

Software configures the block over the SoC's register ring, which runs on its own 100 MHz clock.
A commit carries the configuration into the core, where it is applied once per frame pair, and
status and counters come back to the ring side as a snapshot. Ports, registers and their rules
are specified in the Kaituna-EIS interface.

Below, W and H are the frame width and height of the pair, N = (W + H)/2 is the number of profile
entries of one stream, P = ceil(129/LANES) is the number of passes of a search, L is the NoC read
latency in cycles and D is WARP_DELAY. Cycle counts are clk_core cycles unless marked.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - eis_ring_node, eis_regs
     - ring protocol and register file (clk_ring)
   * - eis_config_cdc
     - commit, resend and snapshot handshakes between the clocks
   * - eis_profile
     - tap input, frame pairs, binning and accumulation, four profile macros
   * - eis_correlator, eis_sad_lane
     - SAD search of LANES shifts at a time, minimum and subpixel fit
   * - eis_motion_fit
     - translation and roll, path filter, clamps, affine terms
   * - eis_tile_sequencer
     - timed start, late and overrun, current corrections, tile order, strip bounds
   * - eis_strip_fetch
     - AXI4 read manager, bank writes
   * - eis_warp
     - coordinate stepping, bank reads, word select, bilinear interpolation, encoder port
   * - wrappers
     - eis_sram_profile, eis_sram_luma, eis_sram_chroma, eis_clock_gate, eis_sync,
       eis_reset_sync

The arithmetic below is bit-exact. The reference model and the testbench are checked against it.
``>>>`` is an arithmetic shift, which rounds toward minus infinity, and ``tdiv`` is a division
that truncates toward zero.

Profile unit
------------

Beat i of line j of a stream (i = 0 .. W/4-1, j = 0 .. H-1) carries pixels p0 to p3 in bytes 0 to
3 of ``isp_tdata``. Its sum s = p0 + p1 + p2 + p3 has 10 bits. Column profiles have W/4 entries
and row profiles H/4 entries::

    top[i]      += s    for j <  H/2
    bottom[i]   += s    for j >= H/2
    left[j>>2]  += s    for i <  W/8
    right[j>>2] += s    for i >= W/8

Entries are 21-bit unsigned. A column entry reaches at most 1,080 x 1,020 = 1,101,600 and a row
entry 4 x 1,920 x 255 = 1,958,400, both below 2^21 = 2,097,152, so no entry overflows at a legal
geometry.

Entry n of a profile is stored in word ``base + n/12``, bits ``21*(n%12)+20 : 21*(n%12)``. The
bases are 0 (top), 80 (bottom), 160 (left) and 205 (right). Bits 255:252, and the entries past
the end of a profile in its last word, are written 0. At 3840 x 2160 the four profiles take 80,
80, 45 and 45 words, 250 of the 256.

Column words are accumulated by read-modify-write through a one-word cache per stream, and the
first line of each half writes without reading. Row words are built in registers and written
whole. A stream therefore costs one read and one write per 12 beats, plus one row word per 48
lines, and the unit takes a beat every clock with the streams interleaved in any order.

Frame N of a stream writes one of the stream's two macros and frame N+1 the other. The search of
frame N reads frame N's macro (cur) and frame N-1's macro (prev). Frame N+1 overwrites frame N-1's
macro, so it may start only after the search of frame N has released the stream. The rules for
pairs, early frames and restarts are in the Kaituna-EIS interface, section Frames and pairs.

Correlator
----------

The four profiles of a searched stream are searched in the order top, bottom, left, right. A
profile of n entries (n = W/4, W/4, H/4, H/4) gives::

    SAD(s) = sum over i = 0 .. n-1 of |cur[i] - prev[clamp(i+s, 0, n-1)]|     s = -64 .. +64

SAD is 32-bit unsigned, which holds 960 x (2^21 - 1). In pass p (p = 0 .. P-1) lane k evaluates
``s = -64 + p*LANES + k``, and lanes past +64 are idle. The block is built with LANES = 32 (see
Unit sizes), so a search has five passes starting at -64, -32, 0, 32 and 64, and the pass
boundaries fall at -33/-32, -1/0, 31/32 and 63/64. The current entry is broadcast to the
lanes through a registered fan-out tree while the previous profile shifts across them. Each lane
registers ``|cur - prev|`` (21 bits) and accumulates it into 32 bits. After each pass the lane sums
drain serially into one comparator while the next pass loads its previous-profile window, so the
comparator sees the SADs in increasing s.

A new SAD replaces the best when it is smaller, or when it is equal and its ``|s|`` is smaller.
Equal SADs therefore keep the shift nearest zero, and of +s and -s the negative one, which arrives
first. The comparator also keeps the SAD at best-1 (L) and at best+1 (R). The last SAD of a pass is
carried into the next pass, so a neighbour across a pass boundary is not lost.

The subpixel fit and the result are::

    best = -64 or +64 :  frac = 0
    otherwise         :  num  = L - R                  (signed)
                         den  = L - 2*B + R            (B is the best SAD, den >= 0)
                         frac = 0                                      if den = 0
                         frac = sign(num) * floor(|num| * 32 / den)    otherwise
    S = best*64 + frac

The range of frac is -32 to 32, because den = (L - B) + (R - B) >= ``|L - R|``. S is signed, in
units of 1/64 binned entry (1/16 pixel), and ``|S| <= 4096``, so a signed 14-bit field holds it.

Streams are searched 0 then 1, and the search of a pair starts at pair_done, when the frames of
all its enabled streams are complete. A stream is searched only when it has a previous profile
(see restarts in the interface). Each pass of a profile of n entries takes n + LANES cycles, so a
stream takes about P x (N + 4 LANES) cycles. Pairs are searched and fitted in order, and the
correlator and the fit copy the pair's configuration at pair_done.

The search timing is a fixed function of W, H and LANES, because the minimum vertical blanking and
the latency depend on it. With x the cycle of pair_done, P = ceil(129/LANES),
T = P x (W/2 + H/2 + 4 LANES) and k64 = 128 - (P - 1) LANES (the lane of shift +64 in the last
pass), the correlator and the fit give these events when they are idle at pair_done:

.. list-table:: Correlator and fit timing
   :header-rows: 1
   :widths: 46 27 27

   * - Event
     - Both streams searched
     - One stream searched
   * - search_release of stream 0
     - x + T + 2
     - x + T + 2
   * - shift_valid of stream 0
     - x + T + 17 + k64
     - x + T + 17 + k64
   * - search_release of stream 1
     - x + 2T + 2
     -
   * - shift_valid of stream 1
     - x + 2T + 17 + k64
     -
   * - fit_valid of a searched stream
     - its shift_valid + 310
     - its shift_valid + 310
   * - fit_done
     - last fit_valid
     - last fit_valid

A restarted stream is fitted in 311 cycles when it comes first, and 309 more cycles after the
stream before it. A pair that is done while the previous pair is still searched waits, one deep,
and its events are those of the correlator timing table with x one cycle before the previous
pair's last search_release.

At LANES = 32 (P = 5, k64 = 0) the figures are:

.. list-table:: Search timing at LANES = 32
   :header-rows: 1
   :widths: 25 25 25 25

   * - Geometry
     - release 0 / shift_valid 0
     - release 1 / shift_valid 1
     - LATENCY (both searched)
   * - 256 x 16
     - 1,322 / 1,337
     - 2,642 / 2,657
     - 2,971
   * - 1024 x 64
     - 3,362 / 3,377
     - 6,722 / 6,737
     - 7,051
   * - 3840 x 2160
     - 15,642 / 15,657
     - 31,282 / 31,297
     - 31,611

The LATENCY figures of the first two rows are the bench's latency run, and the 4K row is
computed from the formulas (4 + 2T + 17 + k64 + 310).

Motion fit
----------

The fit works per stream from the shifts S_T, S_B, S_L and S_R, in integer arithmetic. The motion
is m = -S in 1/16 pixel, and the roll is estimated from the column shifts over H/2 and from the
row shifts over W/2::

    m_q = -S_q                                    q = T, B, L, R
    mx  = (m_T + m_B) >>> 1
    my  = (m_L + m_R) >>> 1
    rc  = tdiv((m_T - m_B) << 17, H)
    rr  = tdiv((m_R - m_L) << 17, W)
    rm  = (rc + rr) >>> 1                         (Q20 radians)

The filter keeps the correction itself, with g = 256 - k and k from FILTER::

    cx'   = ((cx + (mx << 4)) * g) >>> 8          (Q8 pixels)
    cy'   = ((cy + (my << 4)) * g) >>> 8
    roll' = ((roll + rm) * g) >>> 8               (Q20 radians)
    roll  = clamp(roll', -R, R)                   R = ROLL_LIMIT

The rotation terms carry the 0.9 scale of the crop zoom::

    t2  = (roll * roll) >>> 20
    t3  = (t2 * roll) >>> 20
    sin = roll - ((t3 * 174763) >>> 20)
    cos = (1 << 20) - (t2 >>> 1)
    a   = (cos * 943718) >>> 20
    b   = (sin * 943718) >>> 20

The translation is clamped to 5% of the size on each side, less the corner excursion of the
roll, and the origin places the centre of the output on the centre of the source plus the
correction::

    mxl = (W * 13107) >>> 10                      myl = (H * 13107) >>> 10      (Q8 pixels)
    ex  = (|b| * H) >>> 13                        ey  = (|b| * W) >>> 13
    lx  = max(mxl - ex, 0)                        ly  = max(myl - ey, 0)
    cx  = clamp(cx', -lx, lx)                     cy  = clamp(cy', -ly, ly)
    ox  = ((W-1) << 19) + (cx << 12) - ((a*(W-1)) >>> 1) + ((b*(H-1)) >>> 1)
    oy  = ((H-1) << 19) + (cy << 12) - ((b*(W-1)) >>> 1) - ((a*(H-1)) >>> 1)

(cx, cy, roll) is the new filter state of the stream, and (ox, oy, a, b) are its terms in Q20.
The fit keeps this state and advances it at every fit, also when the pair is skipped or its
correction is late.
Positive m is content moving right (x) or down (y), and y points down. Positive roll is the
rotation by a small angle t that takes (x, y) to (x - t*y, y + t*x). The correction follows the
motion (the source origin is the nominal one plus c), which holds the content still in the output.
The filter is c = (1 - k)(c_prev + m), so c tracks the summed motion and decays towards zero for a
slow pan.

A stream that is not searched in a pair (a restart) uses state 0 and m = 0, so its terms are the
zero correction. The fit handles the streams of the pair 0 then 1, reports each (stream, terms,
state) and signals fit_done after the last one.

No intermediate value wraps before its clamp. These are the largest magnitudes:

.. list-table:: Value ranges
   :header-rows: 1
   :widths: 40 35 25

   * - Value
     - Largest magnitude
     - Signed width
   * - S_q, m_q
     - 4,096
     - 14
   * - m_T - m_B, shifted left by 17
     - 2^30
     - 32
   * - rc, rr, rm (H or W at least 16)
     - 2^26
     - 28
   * - roll + rm, roll'
     - 2^26 + 27,451
     - 28
   * - cx', cy'
     - below 2^17
     - 18
   * - cx, cy, roll (state)
     - 49,151
     - 20
   * - a, b at R = 27,451
     - 943,718 and 24,703
     - 22
   * - ox, oy
     - below 2^32
     - 34
   * - tile and pixel coordinates x, y
     - below 2^33
     - 36

Tile sequencer
--------------

The output frame of a stream is W x H pixels in tiles of 256 x 16, tx = 0 .. W/256-1 and
ty = 0 .. H/16-1, in raster order with ty outer. With both streams enabled the order is stream 0
tile n, stream 1 tile n, stream 0 tile n+1, and so on. With one stream enabled only its tiles are
produced. Pixels within a tile are in raster order, 16 lines of 256. At 4K a stream has
15 x 135 = 2,025 tiles.

For a tile of stream s with the current terms (ox, oy, a, b), the sequencer computes the tile
origin and the strip bounds in Q20 (36 bits signed)::

    u0 = 256*tx                     v0 = 16*ty
    x0 = ox + a*u0 - b*v0           y0 = oy + b*u0 + a*v0
    min_x = x0 + min(0, -15*b)      min_y = y0 + min(0, 255*b)
    strip_x0 = clamp(((min_x >>> 20) >>> 4) << 4, 0, max(W-320, 0))
    strip_y0 = clamp(min_y >>> 20, 0, max(H-24, 0))
    strip_c0 = clamp(((min_y >>> 1) - (1 << 18)) >>> 20, 0, max(H/2-12, 0))

min_x and min_y are the smallest source coordinates of the tile, because a > 0. strip_c0 is the
chroma line of the smallest chroma coordinate (see the chroma siting under Warp). The strip origin
is a multiple of 16 bytes, and W - 320 is one too, because W is a multiple of 256.

The pair's timing, the timed start and the current corrections are described under Frame timing.
pair_cfg is held only until the next pair_done, so the sequencer copies the fields it needs for
the warp at the timed start.

Strip fetch
-----------

A strip has nl = min(24, H) luma lines and nc = min(12, H/2) chroma lines of nb = min(20, W/16)
beats of 16 bytes. The addresses are::

    luma line l   (l = 0 .. nl-1):  base_y + (strip_y0 + l) * stride + strip_x0
    chroma line c (c = 0 .. nc-1):  base_c + (strip_c0 + c) * stride + strip_x0

Each line is one INCR burst of nb beats (``noc_arlen = nb - 1``), split in two where it crosses a
4 KB boundary. Lines are requested luma 0 to nl-1, then chroma 0 to nc-1. A burst is issued at most
every other cycle, because noc_arready feeds only the noc_arvalid flop, and this is far faster
than the data returns. Up to 72 bursts may be
outstanding, which covers a strip in which all 36 lines cross a 4 KB boundary (a stride of
4,096 bytes does this). Data returns in order, because every read uses ID 0, and is written to
the banks as it arrives. A nonzero ``noc_rresp`` sets STATUS.noc_error and the data is written as
received. Because the strip is clipped to the frame, no read leaves the frame's planes.

Banks
-----

Each stream has four luma banks L[lp][gp] (fakeram_256x64) and four chroma banks C[lp][gp]
(fakeram7_128x64), with lp the line parity and gp the parity of the 8-byte group. Beat j of luma
line l writes bytes 0 to 7 to L[l&1][0] and bytes 8 to 15 to L[l&1][1], both at word
``(l>>1)*20 + j``, in one cycle. Chroma line c is written alike to C[c&1][0] and C[c&1][1] at
``(c>>1)*20 + j``. Byte k of a bank word is bits 8k+7:8k. A full strip uses words 0 to 239 of the
luma banks and 0 to 119 of the chroma banks.

A 2 x 2 neighbourhood reads at most one word from each bank. Its two lines differ in parity, and
two horizontally adjacent samples are either in one word or in the two group-parity banks.

The bank rule allows at most one access per bank per cycle. The warp never reads a stream's banks
while they are being filled, a fill starts only after the warp has finished reading that stream's
previous strip, and a tile is warped only when its strip is completely filled.

Warp
----

For pixel du = 0 .. 255, dv = 0 .. 15 of the tile, the source position in Q20 is::

    x = x0 + a*du - b*dv            y = y0 + b*du + a*dv

Luma is interpolated from the 2 x 2 neighbourhood, with edge samples repeated::

    xi = x >>> 20                   fx = (x >>> 12) & 255          (yi, fy likewise)
    X0 = clamp(xi, 0, W-1)          X1 = clamp(xi+1, 0, W-1)
    Y0 = clamp(yi, 0, H-1)          Y1 = clamp(yi+1, 0, H-1)
    lx = clamp(X - strip_x0, 0, min(320, W) - 1)
    ly = clamp(Y - strip_y0, 0, nl - 1)
    sample(lx, ly) = byte (lx & 7) of L[ly&1][(lx>>3)&1], word (ly>>1)*20 + (lx>>4)
    P00 = sample(lx0, ly0)          P10 = sample(lx1, ly0)
    P01 = sample(lx0, ly1)          P11 = sample(lx1, ly1)
    h0 = (256-fx)*P00 + fx*P10
    h1 = (256-fx)*P01 + fx*P11
    Y  = ((256-fy)*h0 + fy*h1) >> 8                                 (unsigned 8.8)

Chroma is 4:2:0, sited with the luma samples horizontally and midway between two luma lines
vertically::

    xc = x >>> 1                    yc = (y >>> 1) - (1 << 18)
    xci, fxc, yci, fyc as for luma
    Xc0, Xc1 clamped to 0 .. W/2-1, Yc0, Yc1 clamped to 0 .. H/2-1
    lxc = clamp(Xc - strip_x0/2, 0, min(160, W/2) - 1)
    lyc = clamp(Yc - strip_c0, 0, nc - 1)
    pair(lxc, lyc) = pair (lxc & 3) of C[lyc&1][(lxc>>2)&1], word (lyc>>1)*20 + (lxc>>3)
    Cb = byte 2*(lxc&3) of that word, Cr = byte 2*(lxc&3)+1

Cb and Cr are interpolated like Y, and the beat is ``enc_tdata = {16'd0, Cr, Cb, Y}``.

The warp computes luma and both chroma channels exactly, one pixel per clock, in 12 pipeline
stages from the tile take to the skid buffer:

#. coordinate stepping, with the carry into the integer part split off
#. carry resolve
#. clamp
#. bank addresses
#. macro read
#. word select
#. line select
#. neighbourhood differences
#. horizontal sum and carry
#. horizontal add
#. vertical sum and carry
#. vertical add

Macro read data is registered in the cycle it appears, because the macro drives rd_out unknown in
any other cycle, and a word that cannot move on during a stall is parked. The encoder port has a
two-entry skid buffer, so ``enc_tready`` loads only that buffer's logic, and a stall holds the
pipeline without losing a pixel. From the timed start to the first pixel takes about L + B + 60
cycles, with B the beats of a strip (720 at 512 x 32 and larger, 576 at a width of 256 and 384 at
256 x 16).

Frame timing
------------

pair_done is signalled 4 cycles after the cycle in which the later last tap beat of the pair's
streams is accepted. The timed start of the pair is D cycles after pair_done (one cycle for
D = 0), with D taken from the pair's configuration. At the timed start the sequencer does one of
these:

* If the warp is still busy with the previous pair, it sets STATUS.overrun and counts
  FRAMES.skipped. The pair is not warped and the current corrections stay.
* Otherwise, for each stream of the pair, the correction fitted for this pair becomes current.
  A stream whose correction has not arrived sets STATUS.late and keeps its current correction.
  A restarted stream's zero correction is always on time. FRAMES.started counts and the warp
  starts with the first strip fetch.

The warp counts as busy with the previous pair up to and including the first cycle after that
pair's last pixel has left the encoder port. A timed start in that cycle is skipped, and a timed
start one cycle later is warped.

A pair_done that arrives while the previous pair's timed start is still pending replaces it. The
earlier pair is counted as skipped with STATUS.overrun. This happens only when D is not shorter
than the frame period (see the WARP_DELAY window under Budgets).

LATENCY counts from the later last tap beat (pair_done - 4) to fit_done of the same pair, for
pairs with at least one searched stream.

Unit sizes
----------

The first synthesis (the ORFS flow, Yosys with -noabc, ASAP7 LVT) at LANES = 64 gave 93,601 cells.
A SAD lane is 538 cells and the rest 59,169, so LANES = 32, the lower end of the allowed 32 to 96,
comes nearest the planned 50,000 instances. The same synthesis at LANES = 32 gives 77,492 cells,
about 55% above the plan, and about 77,500 synthesized cells is the corrected size of the block.
The specification's cell figure for the size check is 100,000, and the check allows 1.5 times
that. All figures below are before scan.

.. list-table:: Unit sizes
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Estimate (instances)
     - Synthesized, LANES = 64 (cells)
     - Synthesized, LANES = 32 (cells)
   * - eis_ring_node, eis_regs
     - 3,000
     - 2,216 (412 + 1,804)
     - 2,217 (413 + 1,804)
   * - eis_config_cdc
     - 600
     - 2,089
     - 2,089
   * - eis_profile
     - 4,500
     - 17,453
     - 17,303
   * - eis_correlator, eis_sad_lane x LANES
     - 23,000
     - 38,817 (4,385 + 64 x 538)
     - about 21,560 (4,343 + 32 x 538)
   * - eis_motion_fit
     - 4,500
     - 7,083
     - 6,877
   * - eis_tile_sequencer
     - 2,000
     - 7,034
     - 7,867
   * - eis_strip_fetch
     - 3,000
     - 2,772
     - 2,780
   * - eis_warp
     - 8,500
     - 15,974
     - 16,636
   * - eis_reset_sync x 2
     -
     - 12
     - 12
   * - top level, clock gates and macros (remainder)
     -
     - 151
     - about 150
   * - Total
     - 49,100
     - 93,601
     - 77,492
   * - Standard-cell area
     -
     - 11,299 um2
     - 9,256 um2

The chip area reported by synthesis is 30,978 um2 at LANES = 64 and 28,935 um2 at LANES = 32, of
which 19,679 um2 are macros. The warp and the sequencer grew at 32 lanes because their pipelines
were deepened for timing. These units exceed their estimates for the following reasons:

* eis_profile holds the row builders in registers, keeps two copies of the pair configuration,
  has a word cache per stream and a 512-bit read multiplexer.
* eis_warp interpolates three channels exactly at one pixel per clock through 12 pipeline
  stages.
* eis_tile_sequencer holds the pending and the current corrections of both streams.
* eis_motion_fit holds its intermediate values in registers between its steps.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 18 14 26

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Words used
     - Use
   * - Profile
     - fakeram7_256x256
     - 4
     - 33.25 x 84.0
     - 250 of 256
     - current and previous profiles, two per stream
   * - Luma bank
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - 240 of 256
     - four per stream, by line and group parity
   * - Chroma bank
     - fakeram7_128x64
     - 8
     - 16.72 x 21.6
     - 120 of 128
     - four per stream, CbCr pairs by line and group parity

The macros have typical views only, so sign-off derates them by 10%. Their clock-to-output is
218 ps, setup and hold are 50 ps, and all pins are on the west edge on M4. Contents are not reset.
fakeram7_128x64 comes without a simulation model, and the project supplies one in
``tb/models``. Figures that rest on these views are estimates.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - func
     - shift
     - Clocks
   * - clk_core
     - 842 ps
     - 10 ns
     - every unit except the ring node and the register file
   * - clk_ring
     - 10 ns
     - 10 ns
     - eis_ring_node, eis_regs, ring side of eis_config_cdc

The clocks are asynchronous. Every crossing sits in eis_config_cdc, as four-phase handshakes whose
control signals pass through two-flop eis_sync synchronizers, with the data held stable while it
is sampled. Both clocks must run while their resets are asserted, because every flop outside the
reset synchronizers resets synchronously.

Reset structure
---------------

Each reset enters through eis_reset_sync in its own domain. Its two flops assert asynchronously
and release on the clock, and test_mode forces the synchronized reset inactive with one OR after
the last flop. Every unit registers its own copy of the synchronized reset, which cuts the
fan-out, and all other flops reset synchronously from that copy. Data-path registers that need no
reset are not reset. ASAP7 has no scan flop with an asynchronous reset, which is why the
synchronous style is used.

A core reset alone empties every pipeline, idles the three AXI interfaces and makes the next frame
the first after reset. A ring reset alone returns the registers to their defaults while the core
keeps running. The observable outcomes are listed in the Kaituna-EIS interface, section Resets.

Minimum reset lengths
---------------------

``rst_core_n`` must be held low for at least 16 clk_core cycles (13.5 ns). This is enough for
three reasons:

* The reset reaches every core flop within 3 cycles. The synchronizer asserts at once, each unit's
  copy falls at the next edge, its flops reset at the edge after, and a clock gate opens one cycle
  after its unit's copy falls.
* The ring side must see the core's handshake signals low at least once. 13.5 ns is more than one
  clk_ring period (10 ns) plus the synchronizer's setup and hold, so at least one clean clk_ring
  sample falls inside the reset.
* The ring side returns to idle at its own pace, which can take 3 clk_ring cycles and so outlasts
  the core reset. The core therefore acts on handshake levels. After a reset it starts no snapshot
  until its synchronizer, having sampled after the reset, shows the ring side's acknowledge low.
  It copies a commit whenever it sees the request high with its own acknowledge low, so a request
  that was pending across the reset is served again with the same held data.

``rst_ring_n`` must be held low for at least 4 clk_ring cycles (40 ns). The unit copies fall at the
first clk_ring edge and every ring flop is reset at the second. The remaining two cycles keep the
ring side's handshake outputs low for 20 ns, which the core samples more than 20 times, against
the 2 cycles its synchronizers need. A commit transfer in flight keeps its request and held data
through the reset by design, so nothing on that path needs the reset to last.

Both resets may be asserted at any time, alone or together, with any overlap.

Ring quiet time
---------------

After rst_ring_n rises, the ring node needs 4 clk_ring cycles before it handles packets. We count
cycle 1 as the first clk_ring edge at which rst_ring_n is sampled high. The synchronizer releases
at edge 2, the node's reset copy at edge 3, and edge 4 is the node's first edge out of reset,
which it uses to learn where packets start. Packets are handled from edge 5 on, and the rule for
the packets before is in the Kaituna-EIS interface, section Resets.

Clock gates
-----------

eis_clock_gate wraps the kit's ICGx1_ASAP7_75t_L. Gates are used only on large register groups,
which are the correlator lane array, the warp data path, the profile word caches and row builders,
the profile's configuration copies, and the held, pending and captured copies in eis_config_cdc.
The enable of every gate is ``enable | ~rst_n``, so a gate is open while its unit is in reset and every gated
flop sees the reset. test_enable is tied to test_mode, which opens every gate in shift mode.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks and resets
   * - func
     - 0
     - 0
     - clk_core 842 ps, clk_ring 10 ns
   * - shift
     - 1
     - 1
     - both clocks 10 ns from their own pins, synchronized resets held inactive

Scan is full scan with 16 chains. Chains 0 to 14 hold the clk_core flops and chain 15 the clk_ring
flops, so no chain changes clock. The flops of eis_reset_sync have an asynchronous reset and stay
out of the chains. The RTL ties ``scan_out`` low and leaves ``scan_in`` unused, and the flow swaps
in scan flops at floorplan and stitches the chains by location after global placement.

Because test_mode masks the resets, the flops hold scan data after shift. Both resets must
therefore be applied, at their minimum lengths, after leaving shift mode and before functional
traffic.

Budgets
=======

Throughput
----------

Two streams of 3840 x 2160 at 60 frames per second are 995.3 Mpixel/s, which is 83.8% of the
1.188 G clocks per second. At the 4K60 timing of 4,400 x 2,250 pixel clocks at 594 MHz, a frame
period is 2 x 4,400 x 2,250 = 19,800,000 clk_core cycles, and the warp needs
2 x 3840 x 2160 = 16,588,800 of them. The warp must therefore sustain one pixel per clock across
tiles and streams, and a stream switch costs no cycle.

A tile of one stream takes 4,096 cycles. The next strip of the other stream must be filled within
that time. A strip is 24 x 20 luma beats and 12 x 20 chroma beats, 720 beats, which is 18% of the
NoC read port. With up to 72 bursts outstanding all requests of a strip are issued at once, so the
fill takes about L + 720 cycles of data plus at most 48 cycles to compute the bounds, issue and
hand the strip to the warp. The condition and the design point are::

    L + 768 <= 4,096        so L <= 3,328 cycles
    design point L = 2,000: fill 2,768 cycles, margin 1,328 cycles

The workload run uses the design point. With only one stream enabled the fill of its next strip
cannot overlap its own tile, so a tile takes about 4,096 + L + 768 cycles. At 4K60 a single stream
then needs 2,025 x 6,864 = 13.9 M cycles, within the 19.8 M of a frame.

Correction latency
------------------

Both corrections of a pair must reach the warp within 40,000 cycles of the later last tap line
(the requirements, section Fixed latency). LATENCY measures this, and is::

    latency = 4 + (searched streams) x P x (N + 4 LANES) + t_fixed

t_fixed holds the last drain, the subpixel division and the fit, and is 17 + k64 + 310 cycles from
the correlator timing table, 327 cycles at LANES = 32. At 4K, N = 3,000 and P = 5, so the searches
take 2 x 5 x (3,000 + 128) = 31,280 cycles and the latency is 31,611 cycles, which leaves 8,389
cycles below the bound. The testbench's latency run measures LATENCY at 256 x 16 and 1024 x 64
(the last column of the search timing table). The search time is linear in N, so the two figures
extrapolate exactly to 3,000 entries, at 10 cycles per entry, and give the same 31,611 cycles.

Minimum vertical blanking
-------------------------

Frame N+1 of stream s may start only after the search of pair N has released the stream. The
blanking is measured from the later last tap beat of pair N to the first beat of stream s's frame
N+1. With T = P x (W/2 + H/2 + 4 LANES) as in the correlator timing table, it must be at least::

    B_min = 4 + T + 2         (the first searched stream of the pair)
    B_min = 4 + 2T + 2        (stream 1 when stream 0 is also searched)

A stream that is not searched in pair N is released at pair_done. A frame that starts earlier is
an early frame (see the interface). The status run checks both streams at the minimum and one
cycle short of it. Before LANES was lowered it measured 1,182 / 1,181 cycles for stream 0 and
2,358 / 2,357 for stream 1 at 256 x 16 and 64 lanes (P = 3), exactly the formula.

.. list-table:: Minimum vertical blanking at LANES = 32
   :header-rows: 1
   :widths: 30 35 35

   * - Geometry
     - Stream 0 (cycles)
     - Stream 1, both searched (cycles)
   * - 256 x 16
     - 1,326
     - 2,646
   * - 512 x 64
     - 2,086
     - 4,166
   * - 3840 x 2160
     - 15,646
     - 31,286

Four blank lines of 512 x 64 (1,024 cycles with both streams) are therefore too short. At 4K60
the 31,286 cycles of stream 1 compare with 90 blank lines of 8,800 cycles each.

Minimum frame period and encoder stall budget
---------------------------------------------

The warp of pair N must be free at the timed start of pair N+1. Both timed starts lie D cycles
after their pair_done, so D cancels and the frame period T (from the later last tap beat of one
pair to that of the next) must satisfy the conditions below. When D drops between two pairs, the
interval between their timed starts shrinks by the difference::

    T >= T_min = T_warp + 1
    T_warp = 2*W*H + T_fill + T_pipe               (both streams enabled)
    T_warp = (W/256)*(H/16)*(4,096 + T_fill) + T_pipe   (one stream enabled)
    T_fill = L + B + 20                            (first strip of the pair)

T_warp is the warp time at the ports, counted from the timed start to the first cycle after the
pair's last pixel has left the encoder port. The warp is still busy in that cycle (see Frame
timing), so the next timed start must come one cycle after it, and T_min is T_warp + 1. T_pipe is
about 40 cycles in the warp as built, so T_fill + T_pipe is the time from the timed start to the
first pixel, about L + B + 60 (see Warp). The search time does not enter, because the search runs
while the previous pair is still being warped. With a shorter period the warp skips pairs with
STATUS.overrun. The encoder stall budget is the slack of the period::

    stall budget = T - T_min                       (cycles of enc_tready low per pair)

At 4K60 with L = 2,000 the budget is 19,800,000 - 16,588,800 - 2,781, about 3.2 M cycles
(2.7 ms) per frame. At 512 x 64 with both streams, T_warp is 65,536 + 2,780, about 68,300 cycles,
while such a frame is tapped in 16,384 cycles.

WARP_DELAY window
-----------------

Each pair is warped with its own correction only when its correction is ready at the timed start
and its timed start comes before the next pair_done::

    latency (above) < D + 4        and        D < T

A shorter D makes corrections late (they apply one pair later), and a D at or above the frame
period makes each pair replace the pending start of the one before, so that pair is skipped. The
reset value of 40,000 suits 4K, where the latency is 31,611 cycles. Tests at small
geometries must lower D below their frame period.

Roll limit
----------

The roll is clamped to ROLL_LIMIT, at most 1.5 degrees, which is 0.0261799 x 2^20 = 27,451 in
Q20 radians (truncated). With the 0.9 scale, a tile of 256 x 16 output pixels covers a source
region between pixel centres of::

    x span = 255*a + 15*|b| = 255*0.8997 + 15*0.0236 = 229.8 pixels
    y span = 255*|b| + 15*a = 255*0.0236 + 15*0.8997 =  19.5 pixels

Bilinear interpolation needs the lines from floor(min_y) to floor(max_y) + 1, which is at most
floor(19.5) + 3 = 22 luma lines, within the 24 of a strip. In chroma the span halves to 9.75
lines, which needs at most 12 chroma lines, the strip's full 12. Counted from strip_x0, the
columns reach at most byte 15 + 231 = 246 of the 320, because strip_x0 rounds down by up to 15.
Chroma is the tighter limit. Its span reaches 10 lines at about 1.62 degrees, so 1.5 degrees
holds with 0.12 degrees to spare.

The crop margin is 5% of each dimension less the excursion of the rotated corners, so
``ly = 0.05 H - 0.45 W |sin(roll)|`` in pixels. The vertical margin is used up when
H = 9 W sin(roll), that is below a height of about 0.235 W at 1.5 degrees. For flatter
geometries software lowers ROLL_LIMIT to::

    ROLL_LIMIT = floor(2^20 * asin(H / (9 W)))     (for example 21,846, 1.19 degrees, at 3840 x 720)

With a larger limit the output corners sample repeated edge pixels, and no read leaves the frame.

Timing
------

Setup is closed at 842 ps at SS 0.63 V 100 C with 5% OCV and 25 ps of uncertainty, and hold at SS
and FF with 8 ps. A macro output arrives after 240 ps with its 10% derate, which leaves about
550 ps to the next flop, so only the word select sits there. The port budgets leave these
internal times in func:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - External delay
     - Internal time and structure
   * - ISP tap (west)
     - 300 ps
     - about 515 ps, inputs registered at the edge, isp_tready from a flop
   * - NoC read port (south)
     - 420 ps
     - about 395 ps, inputs and outputs registered
   * - Encoder (east)
     - 380 ps
     - about 435 ps from enc_tready, which drives only the skid buffer
   * - Ring and irq (north)
     - 4 ns
     - about 5.7 ns on clk_ring

Placed timing is judged with scan flops and clock gates in. LVT is used for flops and the clock
tree, and SLVT only where slack needs it, at most 28% of instances. RVT, which the specification
leaves free, is used only by revision B's clock trim: on clock cells that must be later, and on
two launch registers for hold.

Hold at the macros
------------------

The macros have 2,240 signal inputs (4 x 266 + 8 x 74 + 8 x 73), each needing 50 ps of hold, 55 ps
with the derate. Meeting it with delay cells at about five an input would add about 11,000 cells
(about 700 um2 at 0.06 to 0.07 um2 each) in the bank and profile channels. The first clock tree
decides between those cells and clocking the macros early, and the channels are sized for the
choice.

Power and IR drop
-----------------

The macros draw 72 mW (4 x 8 + 8 x 3 + 8 x 2 mW), and the logic is estimated at 60 to 100 mW until
the first power run. Over the core this is 2.3 to 3.0 W/mm2 in revision A and 2.6 to 3.3 W/mm2 in
revision B. The static drop must stay within 3% of the 0.7 V supply (21 mV) on each rail. The
straps on M8 and M9 are pitched for revision B's density, and both revisions use the same grid.

Floorplan
=========

Outline
-------

The utilization is the scan-inserted netlist's cell area plus the macros, over the core area.
The macros take 19,679 um2 (4 x 2,793 + 8 x 702 + 8 x 361). Synthesis at LANES = 32 gives
9,256 um2 of standard cells before scan, so the cells take 28,935 um2. Scan flops are larger than
the flops they replace, so the scan-inserted netlist is somewhat larger. The floorplan script
computes the outline from that netlist, and the placed outline is the authority. The figures
below are based on synthesis.

Revision A is 1.5 times as wide as tall at 50%::

    core A = 28,935 / 0.50 = 57,870 um2
    H_A    = sqrt(57,870 / 1.5) = 196.4 um          W = 1.5 * H_A = 294.6 um

Revision B keeps the width and the west, south and east edges, and gives up the north strip that
brings it to 56%::

    core B = 28,935 / 0.56 = 51,670 um2
    H_B    = 51,670 / 294.6 = 175.4 um              north strip = 196.4 - 175.4 = 21.0 um
    aspect = 294.6 / 175.4 = 1.68

The area outside the macros shrinks from 38,191 to 31,991 um2 (16.2%), and the whitespace around
all cells from 28,935 to 22,735 um2 (21.4%). Channels and congestion are judged against the
whitespace. The floorplan script rounds the core height up to whole row pairs (0.54 um) and the
width up to multiples of 0.108 um.

.. list-table:: Outline
   :header-rows: 1
   :widths: 28 12 18 18 12 12

   * - Case
     - Cells (um2)
     - Revision A, W x H (um)
     - Revision B, W x H (um)
     - North strip (um)
     - B aspect
   * - estimate, 8,000 um2 of standard cells
     - 27,679
     - 288.2 x 192.1
     - 288.2 x 171.5
     - 20.6
     - 1.68
   * - estimate, 8,500 um2 of standard cells
     - 28,179
     - 290.8 x 193.8
     - 290.8 x 173.1
     - 20.7
     - 1.68
   * - estimate, 9,000 um2 of standard cells
     - 28,679
     - 293.3 x 195.5
     - 293.3 x 174.6
     - 21.0
     - 1.68
   * - synthesized, LANES = 32, before scan
     - 28,935
     - 294.6 x 196.4
     - 294.6 x 175.4
     - 21.0
     - 1.68

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Ports
   * - west
     - 37
     - ISP tap (isp_*)
   * - south
     - 183
     - NoC read port (noc_*)
   * - east
     - 69
     - encoder stream (enc_*)
   * - north
     - 105
     - clocks, resets, test_mode, scan_en, scan_in, scan_out, ring, irq

North and south pins are on M5 (48 nm pitch) and west and east pins on M4 (48 nm pitch), so every
edge has ample room. The west and east pins of both revisions lie below revision B's top edge with
at least 10 um to spare, because revision B keeps their coordinates. The encoder pins sit low on
the east edge, near the warp.

Macros and logic
----------------

The four profile macros stand in a row along the north edge. Each stream's pair is mirrored so
that both pin edges face one channel between them, which holds that stream's word cache, adders
and read select. Only the tap beat then travels from the west edge, instead of 514 nets per macro.
The tap input stage sits at the west edge and the correlator lane array under the profile row,
with the register file and the motion fit in the north-east corner.

Each stream's eight banks form a group of four columns, each a luma macro with a chroma macro
above it (16.72 x 63.6 um), with pins facing the group's logic channel. The groups stand along the
south edge, stream 0 to the west and stream 1 to the east of the strip fetch and warp, which sit
opposite the NoC pins. The profile row (84 um) and a bank column (63.6 um) leave a band of 48.8 um
between them in revision A and 27.8 um in revision B, where the correlator runs.

Channels carry halos and soft blockages sized from the pin count of their macros and from the
hold cells the macro inputs may need. A profile channel serves 2 x 523 signal pins and about half
of the profile unit (some 2,300 instances, 400 um2), which at 50% local density over the 84 um
height makes it about 10 um wide. Hold cells, if chosen, add 2,660 cells of about 0.065 um2 and
about 4 um of width. The bank
channels are sized the same way at the first floorplan. At 56% the channels around the banks are
the first place to congest. The profile macros' north halos reach the core's top edge, so no cell
stands in the rows above the row, which only the channels reach.

Clock trees
-----------

clk_core enters on the north edge and is built as one tree over the core flops, the clock gates
and the 20 macros. clk_ring is a small tree over the ring node and register file in the north-east
corner. Revision B re-implements revision A's synthesized netlist, so only buffers, sizing and
scan order may differ, and its macros may move. A clock gate whose registers stand mostly in the
profile row's band gets a copy, on the same clock, enable and test enable, in every other profile
channel that holds at least eight of them, before the tree is built, so that no gated clock runs
from one channel to another.

The register skew of clk_core must stay within 60 ps at the typical corner after routing. It is
counted from the earliest early arrival to the latest late arrival at the registers' clock pins,
so the 5% OCV of the whole insertion delay is inside it (about 36 ps at the typical corner for
the 250 to 300 ps trees of r11). The budget comes from the two margins that skew uses up:

- Setup. At the slow corner the same tree spreads about 1.3 times as wide, about 80 ps, which
  with the 25 ps uncertainty stays under an eighth of the 842 ps period.
- Hold. At the fast corner it shrinks to about 45 ps. A register-to-register path with no logic
  (QN to SI of a scan chain) has at least 27 ps of clock-to-output there, against a hold time of
  up to 4 ps and 8 ps of uncertainty, so such a path needs at most about 30 ps of delay cells.
  Skew above the budget adds hold buffers across the 9,800 flops: r11's tree, 81 ps at the
  typical corner by its placement estimate, took 3,910.

The macros are balanced to the registers' mean arrival, and their hold is met with delay cells
at their inputs (see Hold at the macros). The clock report (scripts/clock_report.tcl) measures
the skew on the routed database and fails over the budget.

The tree is balanced after global route, on the global route's parasitics, which still miss the
extracted leaf groups by 5 to 6.5 ps of standard deviation and 27 to 45 ps from end to end. The
last balance is therefore made on the extraction, after the closing stage, by the clock trim. It
swaps clock cells between threshold flavours (SLVT and LVT, and on revision B also RVT), which
keeps every footprint and wire, so the extraction stays valid and the trim's own skew figure is
the clock report's. It pulls the latest registers in and pushes the earliest out where their own
clock paths allow, each cell in one direction only, then mends the setup and hold that this costs
by further swaps on the missing paths' own clock branches (a macro's branch first, since it moves
no register), aiming at 2 ps of hold. On revision B a hold miss that no clock cell can mend may
also be mended by the launch register made one flavour slower. The trim applies the swaps only if
every corner and mode keeps 5 ps of setup, 1 ps of hold and the port registers within 42.1 ps of
their mean. The checks read the extraction before the constraints and gave sign-off's own setup
and hold to 0.1 ps, so 1 ps at the checks is 1 ps at sign-off.

Each register's late arrival lies 42 to 44 ps after its early one, so within the budget every
early arrival must fall in a band of about 16 ps. An RVT leaf buffer moves its registers by about
5 ps at typical, fine enough for that band, where a BUFx2 moves them by 12 to 22 ps. A register
clocked straight from a branch net beside its clock's leaf buffers lies a leaf stage ahead of its
neighbours with no clock cell of its own, so before the trim it is moved to the nearest leaf net
below that branch and the two nets are routed again (the clock leaf stage). RVT cells slow down
more than LVT at the slow corner, which widens revision B's register spread there to about 110 ps
(revision A about 99 ps), with setup still met.

Verification plan
=================

A Python reference model (``model/eis_model.py``) implements the arithmetic above bit-exactly,
from profiles to SADs, shifts, corrections, strip requests and output pixels. The self-checking
top-level testbench is written from this specification and the interface, drives the ports with
models of the ISP, the NoC and the encoder, and compares every output pixel, register value and
status bit with the model.

Assertions in the testbench cover the three stream handshakes, the AXI4 read channel and the
address range of every NoC read against the frame's planes. The bank rule is checked by immediate
assertions inside eis_warp: no fill write and warp read of one stream's banks in one cycle, no
warp read while that stream's strip is filled, and no fill while the warp still reads that
stream's previous strip. The flow reads the RTL with assertions ignored.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - both streams at 512 x 64, NoC latency 2,000 cycles, enc_tready high, one pair at a stride of
       4,096 bytes so that every strip line crosses a 4 KB boundary (72 bursts a strip), prints
       pixels_per_clock and gives the activity for power
   * - latency
     - LATENCY at 256 x 16 and 1024 x 64 with both streams, prints the four latency figures
   * - stalls (+seed=2)
     - encoder stalls of every length from 1 to 48 cycles and random, NoC address and data gaps of
       0 to 24 cycles and random, NoC latency 4,000 cycles
   * - reset_core
     - core reset alone at the minimum length in mid-traffic (tap, search, fetch with reads
       outstanding, warp), a tap beat in the first cycle after it, the committed configuration
       and a first frame with zero correction and no late error
   * - reset_commit
     - core reset in each core cycle 0 to 71 after a commit write
   * - reset_ring
     - ring reset alone in mid-traffic with the core running on, registers at their defaults,
       packets in the quiet cycles and the first cycle after them, a reset in each ring cycle of a
       commit transfer
   * - reset_both (+seed=3)
     - both resets together at their minimum lengths, from random points and in each ring cycle of
       a commit transfer
   * - ring
     - reset values, write legalization, packets for other nodes and with done set, lone headers,
       commits mid-frame and between the two streams' frame starts, a geometry change, an enable
       change at 256 x 16 with a waiting pair
   * - status
     - noc_error, irq and its mask, late corrections, frames at and one cycle short of the
       minimum blanking of each stream, abandoned frames, first frames without a late error
   * - overrun
     - an encoder stall past the budget, frames every 8,048 cycles against a warp of about 9,990,
       D at or above the frame period, and frame periods at the minimum and one cycle below it
   * - motion
     - a still scene, shifts and rolls of each sign, shifts on the pass boundary -1/0, a flat
       previous frame
   * - single
     - each stream alone with the other silent or ignored, corrections at the crop clamps and the
       roll at its limit, so that the last tile row and column and the smallest frame (256 x 16)
       read at the frame edges, an abandoned frame in a pair of one stream, a stream enabled with
       its first tuser in the cycle after the last beat of a pair, and the x margin used up by the
       roll at 256 x 1120; then, after both resets, a camera that stops part-way through a frame at
       256 x 16: with both streams enabled, the other stream's early frames, then a commit that
       disables the stopped stream and the other stream's pairs warped again from its next frame;
       with one stream enabled, a commit that enables only the other stream, whose next frame opens
       a pair, in both directions; and a disable committed before the other stream's next tuser,
       whose frame is searched against its complete frame of the dropped pair

Every run checks the address of every NoC read.

The overrun run tests the minimum frame period with both streams at 256 x 16, L = 2,000 and
D = 4,000. The bench takes the warp time of a pair at the ports, from its timed start (D + 4 cycles
after its later last tap beat) to the first cycle after its last pixel has left. It measures
10,636 cycles, which is 2WH + L + B + 60, and the next two pairs must repeat it. The minimum period
is one cycle longer, 10,637 cycles. The third pair ends exactly at the minimum period after the
second, so its timed start comes in the second cycle after the second's last pixel has left, and it
must be warped with no error. The fourth ends one cycle short of the minimum after the third, so its
timed start comes in the first cycle after the third's last pixel has left, and it must be skipped
with STATUS.overrun and FRAMES.skipped. The bench checks that every such tap ends in the intended
cycle.

The bench prints ``FIGURE pixels_per_clock`` (output beats over cycles from the first to the last
beat of a pair with enc_tready high), ``latency_short_entries`` and ``latency_long_entries``
((W + H)/2 of the geometry) and ``latency_short_cycles`` and ``latency_long_cycles`` (LATENCY).

The mutant check of the sign-off caught 29 of 30 drawn mutants overall and 19 of 20 in control
logic, against bars of 26 and 14 (r14, and again with ``make mutants`` on the RTL of commit
07b900e and this bench in r24). The two survivors change no output under any input, so no test at the ports can catch them.
The prover did not settle either within its time limit, and both pass all 12 runs when simulated
as drawn.

Each survivor breaks a rule that holds inside the design, given in the table, and neither rule can
be checked by a bench that the sign-off accepts. Its design check fails a bench that reaches inside
the design (bench/inside). Its mutant check simulates the design as one flattened Yosys netlist, in
which neither register keeps its name, so a hierarchical reference into dut does not build there.
An assertion in the RTL would not help either, because the mutant check reads the RTL without
assertions. Both mutants therefore stay survivors, within the bars.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 16 16 38 30

   * - Location
     - Mutation
     - Why no output changes
     - Rule broken inside
   * - eis_correlator.sv, line 466
     - drain_stream inverted
     - The inverted register also feeds its own hold path, so after each load at the end of a
       pass it toggles every cycle. Its only reader is the stream of the shift result, which is
       taken at profile_done. At 32 lanes shift +64 is the first SAD drained in the last pass, so
       profile_done always comes three cycles after the load, when the register has toggled twice
       and holds the loaded value.
     - Every SAD of one drain carries one stream, because drain_stream is loaded at last_4 and
       held until the next drain. In the mutant in_stream changes between consecutive SADs.
   * - eis_tile_sequencer.sv, line 181
     - fit_keep[1] inverted in the logic of pending_state1
     - pending_state1 then follows fit_state in every cycle but the one in which stream 1's report
       is kept. It is read only at a timed start that takes stream 1's fit, which needs that
       report since the last pair_done. fit_state is final from the cycle before the report, and
       it cannot change before that timed start, because stream 1 is fitted last, a report is
       kept only while no later pair waits for the fit, and a later pair's fit starts only after
       its pair_done, which replaces the pending timed start.
     - pending_state1 changes only in the cycle after a fit report of stream 1 (fit_valid with
       fit_stream high). In the mutant it follows fit_state through every fit.

These flow runs and scripts cover the floorplan, clocking and test:

.. list-table:: Flow checks
   :header-rows: 1
   :widths: 55 45

   * - Check
     - State
   * - congestion map of revision A
     - r07: no gcell over capacity after global route; r06 compares the profile channels of both
       revisions
   * - global route of revision B
     - r06: no overflow, 18.4% of the routing resources (14.9% in revision A); setup -4.2 ps
   * - placed timing from enc_tready
     - routed timing (r07): the worst setup paths are profile macro reads and cache
       writes; no report of the enc_tready paths alone was made
   * - hold repair count of the first clock tree
     - r05: 12,963 buffers (1,206 at macro inputs) with the platform's buffers; r07: 5,598 HB
       delay cells, 73 of them at macro inputs, with the SRAM clock pins on the register tree
   * - four-state reset simulation (scripts/reset_x.sh, Icarus, RTL with a four-state model of
       the clock gate)
     - passes, no control output unknown in 2,000 core cycles after both resets at their minimum
       lengths
   * - scan shift simulation through all 16 chains, ending with both resets and a functional
       frame (scripts/scan_shift.sh, Verilator, netlist from the database)
     - passes on the placed netlist in CI and on the final netlist (r07): every chain returns its input after exactly its
       length (655 or 656 flops on clk_core on the netlist of commit c629e8d, 752 on clk_ring), then one 256 x 16 frame pair
       matches the model beat by beat; fails on a netlist with two scan inputs swapped and a chain
       cut, and without the resets after shift
