=========================
Kaituna-EIS design review
=========================

Every fault below was shown with a concrete failing case. Rows DR-1 to DR-18 come from the review
of the first plan before design work, rows R2-1 to R2-6 from a second review of the working
design, and rows SP-1 to SP-7 were found while the specification was written. The fixes are in the
Kaituna-EIS specification and the Kaituna-EIS interface. The last column names the testbench run
(by its name in the bench) or the flow run that shows each fix, and marks flow runs that have not
run yet.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 32 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - At 64 lanes a still camera puts the best SAD at shift 0 (pass 1, lane 0), while shift -1
       drained with pass 0. The parabola loses a neighbour and the correction snaps to whole
       binned entries (4 pixels).
     - serious
     - The last SAD of each pass is carried into the next, and a best on a pass's last lane
       takes its right neighbour from the next pass. At 32 lanes the boundaries are at -33/-32,
       -1/0, 31/32 and 63/64, and -1/0 still opens a pass.
     - motion (shifts on the -1/0 boundary)
   * - DR-2
     - At 4K60 a commit taken at the next tap frame start lands about 6 of 135 tile rows into
       the warp of the previous frame, so new bases or geometry govern the rest of that frame.
     - serious
     - The configuration is taken at the frame start and travels with the frame to its warp
       (per pair since R2-3).
     - ring
   * - DR-3
     - An encoder stall of 4 M cycles in a 4K frame, or 512 x 64 frames tapped in 16 k cycles
       but warped in 65 k, leave the warp busy at the next timed start.
     - serious
     - Corrections change only at the warp's frame boundary. A start while busy sets
       STATUS.overrun and skips the pair. The minimum frame period and the stall budget are
       derived (see SP-1).
     - overrun
   * - DR-4
     - At 512 x 64 and 64 lanes stream 1 is searched until about 3.3 k cycles after the last
       line, so four blank lines (1,024 cycles) let the next frame overwrite profile words not
       yet read.
     - serious
     - The minimum vertical blanking is derived per geometry and lane count. An earlier frame
       sets STATUS.early, is not profiled, and the stream restarts.
     - status (exact minimum blanking and one cycle short, both streams)
   * - DR-5
     - After a core reset alone the core runs on the reset configuration while the ring side
       shows the commit as done.
     - serious
     - The core requests the held copy after the reset and applies it from its first pair.
     - reset_core, reset_commit (core reset in each core cycle 0 to 71 of a commit)
   * - DR-6
     - At 256 x 16 every strip reads 8 luma and 4 chroma lines past the planes and 64 bytes past
       each line. At 4K a correction above about +99 lines on the last tile row reads past line
       2159.
     - serious
     - Strips are clipped to the frame, small frames fetch fewer lines and beats, the warp
       repeats edge samples, and ROLL_LIMIT is lowered by software for flat geometries.
     - single, address checks in every run
   * - DR-7
     - With the word caches at the west end, 2,056 nets cross the first profile macro on M6,
       about 60% of its tracks, and more in revision B's narrower band.
     - serious
     - Each stream's cache and adders sit in the pin channel of its macro pair, so only the tap
       beat travels from the west edge.
     - congestion map of revision A at global route (r07), global route of revision B (r06)
   * - DR-8
     - A strip is about 36 bursts. With four outstanding the fill takes 9 x (L + 20) cycles and
       misses the 4,096-cycle tile above L = 435, so the warp stalls at every stream switch.
     - serious
     - Bursts outstanding raised to 40, and since R2-5 to 72, data goes straight to the banks,
       and the design point is L = 2,000.
     - workload (pixels_per_clock at L = 2,000)
   * - DR-9
     - Stalling every stage and the far bank enables straight from enc_tready needs about
       380 ps of wire and fan-out against 380 ps available.
     - minor
     - Two-entry skid buffer at the encoder port.
     - routed timing (r07): the worst setup paths are profile macro reads and cache
       writes; no report of the enc_tready paths alone was made
   * - DR-10
     - A registered minimum tree of 63 nodes carrying the minimum and two neighbours is about
       15,000 instances.
     - minor
     - Serial drain into one comparator, 640 cycles per stream at 32 lanes, inside the latency.
     - latency (the four latency figures)
   * - DR-11
     - The first plan put revision B's loss of free area at a fifth, faced the profile macros'
       pins down, which their west-edge pins cannot do, and left out the hold of the 2,240 macro
       inputs (55 ps with derate, about 11,000 delay cells if met by buffers).
     - minor
     - The area outside the macros shrinks by 16.2% at the synthesized area (the whitespace by
       21.4%, see SP-6), profile
       pins face shared vertical channels, and the first clock tree decides between hold cells
       and early macro clocks.
     - hold repair count of the first clock tree (r05: 1,206 buffers at macro inputs; r07, with
       delay cells: 73, so the macro clocks stay on the register tree)
   * - DR-12
     - With y down, reading the column and row roll estimates the same way averages any roll to
       zero.
     - minor
     - One sign convention, with roll from (m_T - m_B)/(H/2) and (m_R - m_L)/(W/2).
     - motion (rolls of each sign)
   * - DR-13
     - The macros drive rd_out unknown while ce_in is low, so read data lasts one cycle and a
       stall loses it.
     - minor
     - Every read is registered in the cycle its data appears, and a stalled word is parked.
     - stalls (encoder stalls 1 to 48, NoC gaps 0 to 24, NoC latency 4,000)
   * - DR-14
     - A flop behind a gate that is closed during reset is never reset, so enc_tvalid can be
       unknown after power-up.
     - minor
     - Every gate is open while its unit's reset is asserted.
     - four-state reset simulation (scripts/reset_x.sh), passes on the RTL
   * - DR-15
     - The ring has no ready, and the node cannot take packets for a few cycles after
       rst_ring_n rises.
     - minor
     - A quiet time of 4 clk_ring cycles is specified.
     - reset_ring
   * - DR-16
     - The later last line of both streams never comes when one camera is disabled and sends
       nothing.
     - minor
     - Only the streams enabled in the pair count.
     - single
   * - DR-17
     - The first frame after a reset or an enable has no correction and would flag late.
     - minor
     - That frame uses the zero correction and raises no error.
     - reset_core, reset_ring, status
   * - DR-18
     - test_mode masks the resets, so the flops hold scan data after shift.
     - minor
     - Both resets are applied after shift mode.
     - scan shift simulation (scripts/scan_shift.sh)
   * - R2-1
     - With the filter c = (1 - k)(c_prev - m) and the origin at nominal + c, the correction
       runs against the motion, so a shake of m pixels moves the output by about 2m.
     - serious
     - c = (1 - k)(c_prev + m), with the origin at nominal + c.
     - motion
   * - R2-2
     - On a flat frame all SADs are equal, so the first shift (-64) wins and reports a
       full-range motion, and L = B = R divides by zero.
     - serious
     - Equal SADs keep the shift nearest zero, then the negative one, and den = 0 gives no
       subpixel term.
     - motion (still and flat frames)
   * - R2-3
     - A commit that completes between stream 0's and stream 1's frame starts gives the two
       frames of one pair different geometries, which the shared search and warp cannot serve.
     - serious
     - The configuration is taken once per pair, at its first tuser.
     - ring (commit between the two streams' frame starts)
   * - R2-4
     - A frame searched against a previous profile of another length compares unrelated entries
       and reports a false shift.
     - minor
     - A geometry change between pairs restarts both streams.
     - ring
   * - R2-5
     - At a stride of 4,096 bytes all 36 lines of a strip cross a 4 KB boundary, which makes 72
       bursts. With 40 outstanding the rest wait a full latency, and the fill takes about
       2L + 350 cycles (4,350 at L = 2,000), longer than a tile.
     - serious
     - Up to 72 bursts outstanding.
     - workload (a stride of 4,096 bytes, 72 bursts a strip, at L = 2,000)
   * - R2-6
     - With the core sampling the held registers at its next frame start, a new commit or a ring
       reset can change them while they are sampled, and a ring reset that drops the request in
       mid-transfer loses or tears the commit.
     - serious
     - The core copies the held registers into a pending copy as soon as the request crosses,
       and a ring reset keeps the request and held data until acknowledged.
     - reset_ring, reset_both (in each ring cycle of a commit transfer)
   * - SP-1
     - Counting WARP_DELAY and the search time into the minimum frame period asks for about
       111,600 cycles at 512 x 64 (D = 40,000, L = 2,000), while a period of 70,000 runs
       without overrun. D cancels between successive pairs, and the search overlaps the
       previous warp.
     - minor
     - The minimum period is the warp time at the ports plus one cycle, because the warp is
       still busy in the first cycle after the last pixel has left. With both streams it is
       2WH + T_fill + T_pipe + 1, exactly 2WH + L + B + 61 = 10,637 cycles at 256 x 16 with
       L = 2,000, and with one stream tiles x (4,096 + T_fill) + T_pipe + 1. The stall budget is
       the period's slack over it.
     - overrun (a period at the minimum is warped, one cycle below it is skipped)
   * - SP-2
     - At 256 x 16 with the reset WARP_DELAY of 40,000 and a frame period of 20,000, the next
       pair_done arrives while the previous timed start is pending, which had no defined
       outcome.
     - minor
     - The later pair_done replaces the pending start, and the earlier pair is skipped with
       STATUS.overrun. Software keeps D between the latency and the frame period.
     - overrun
   * - SP-3
     - With both streams enabled and camera 1 silent, stream 0's complete frame waits for a pair
       that never completes. Every later stream 0 frame is early, and a commit that disables
       stream 1 does not help, because the waiting pair keeps its own copy. Only a core reset
       recovers.
     - serious
     - A frame whose previous frame waits in a pair that another enabled stream has not joined
       is early and drops that pair. Every other frame is then early, which STATUS.early shows,
       and a commit that disables the silent stream takes effect at the next pair.
     - single
   * - SP-4
     - At 256 x 16 and 32 lanes, a commit that disables stream 1 lets stream 0's next frame start
       after its release (1,326 cycles after the last tap beat) and be done at about 2,354, while
       stream 1's search of the previous pair runs to 2,646. A correlator that ignores the new pair_done
       gives false early and late errors.
     - minor
     - The correlator and the fit take such a pair one deep, with their own copy of the
       configuration, and handle it after the previous one.
     - ring (enable change at 256 x 16)
   * - SP-5
     - A ring node that passes every beat on in one clk_ring cycle from a flop has already sent a
       header when it sees that no data beat follows, so it cannot drop a lone header.
     - minor
     - One cycle of latency is kept. A lone header is passed on without being executed, and ring
       masters drop it.
     - ring (lone header)
   * - SP-6
     - In revision B the whitespace around the cells shrinks from 28,179 to 22,141 um2 (21.4%),
       while the 16.5% figure holds only for the area outside the macros. Channels sized on
       16.5% assume 6% more whitespace than revision B has.
     - minor
     - Channels and congestion targets are judged against the whitespace.
     - global route of revision B (not yet run)
   * - SP-7
     - 132 to 172 mW over revision B's 50,320 um2 is 2.6 to 3.4 W/mm2. A grid pitched for
       3 W/mm2, which is revision A's upper figure, carries 14% less current than revision B may
       draw.
     - minor
     - The straps are pitched for revision B's density and used in both revisions.
     - revision B sign-off (IR drop), not yet run
