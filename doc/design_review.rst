=========================
Kaituna-EIS design review
=========================

Every fault below was shown with a concrete failing case. Rows DR-1 to DR-18 come from the review
of the first plan before design work, rows R2-1 to R2-6 from a second review of the working
design, and rows SP-1 to SP-7 were found while the specification was written. Row LY-1 was found
in the layout runs (r12 to r17), and row PR-1 after them, in a case of the frame pair rules. The
fixes are in the Kaituna-EIS specification and the Kaituna-EIS interface, and the fixes of LY-1
and PR-1 are in the RTL of the profile unit (commits c629e8d and 07b900e).

The last column names the testbench run (by its ``+test`` name in the bench), the flow run or the
simulation that shows each fix, with its result. Bench results come from ``make bench`` on the
RTL of commit c629e8d in run r18, and all twelve bench runs passed again in the bench check of
revision B's whole sign-off run in r19. On the RTL of commit 07b900e, with the bench of commit
0eec4e6, all twelve runs passed in ``make bench`` in run r24, which also covers PR-1, and so did
the four-state reset simulation, which had passed on the RTL of c629e8d in r18. Flow results are
as their run records (r05 to r23) state them, on the netlist of the RTL before commit 07b900e.
Revision A's whole sign-off run on its trimmed database passed in r22, and revision B's in r23
was open only on the frozen tool row. The new netlist is laid out again from run r24 on. Where a run exercises only part of a case, the cell says which part is left out.

.. list-table::
   :header-rows: 1
   :widths: 7 32 8 29 24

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
     - motion, pass (shifts on the -1/0 boundary). The bench runs at 32 lanes only, and the
       boundaries -33/-32, 31/32 and 63/64 are not aimed at.
   * - DR-2
     - At 4K60 a commit taken at the next tap frame start lands about 6 of 135 tile rows into
       the warp of the previous frame, so new bases or geometry govern the rest of that frame.
     - serious
     - The configuration is taken at the frame start and travels with the frame to its warp
       (per pair since R2-3).
     - ring, pass (bases committed in the middle of a pair take effect at the next pair).
   * - DR-3
     - An encoder stall of 4 M cycles in a 4K frame, or 512 x 64 frames tapped in 16 k cycles
       but warped in 65 k, leave the warp busy at the next timed start.
     - serious
     - Corrections change only at the warp's frame boundary. A start while busy sets
       STATUS.overrun and skips the pair. The minimum frame period and the stall budget are
       derived (see SP-1).
     - overrun, pass (an encoder stall of 20,000 cycles, and frames every 8,048 cycles against a
       warp of about 9,992, at 256 x 16).
   * - DR-4
     - At 512 x 64 and 64 lanes stream 1 is searched until about 3.3 k cycles after the last
       line, so four blank lines (1,024 cycles) let the next frame overwrite profile words not
       yet read.
     - serious
     - The minimum vertical blanking is derived per geometry and lane count. An earlier frame
       sets STATUS.early, is not profiled, and the stream restarts.
     - status, pass (exact minimum blanking and one cycle short, both streams). Only 256 x 16 at 32
       lanes is run, not 512 x 64.
   * - DR-5
     - After a core reset alone the core runs on the reset configuration while the ring side
       shows the commit as done.
     - serious
     - The core requests the held copy after the reset and applies it from its first pair.
     - reset_core and reset_commit, both pass (core reset at the tap, search, fetch and warp, and in
       each core cycle 0 to 71 of a commit).
   * - DR-6
     - At 256 x 16 every strip reads 8 luma and 4 chroma lines past the planes and 64 bytes past
       each line. At 4K a correction above about +99 lines on the last tile row reads past line
       2159.
     - serious
     - Strips are clipped to the frame, small frames fetch fewer lines and beats, the warp
       repeats edge samples, and ROLL_LIMIT is lowered by software for flat geometries.
     - single, pass (corrections at the crop clamps at 512 x 32 and 256 x 16, and the roll at its
       limit at 256 x 1120). Every run checks each burst against the frame. No 4K frame is run, and
       lowering ROLL_LIMIT for flat geometries is left to software.
   * - DR-7
     - With the word caches at the west end, 2,056 nets cross the first profile macro on M6,
       about 60% of its tracks, and more in revision B's narrower band.
     - serious
     - Each stream's cache and adders sit in the pin channel of its macro pair, so only the tap
       beat travels from the west edge.
     - r06 and r07, pass as recorded. Revision A's global route has no gcell over capacity (r07). In
       revision B (r06) the 2,056 nets end in the two pin channels, and M6 over the profile row is
       at 58% with the straps. Both revisions' closing-stage databases have no router violation,
       and sign-off's routing check passed on both (r19).
   * - DR-8
     - A strip is about 36 bursts. With four outstanding the fill takes 9 x (L + 20) cycles and
       misses the 4,096-cycle tile above L = 435, so the warp stalls at every stream switch.
     - serious
     - Bursts outstanding raised to 40, and since R2-5 to 72, data goes straight to the banks,
       and the design point is L = 2,000.
     - workload, pass (pixels_per_clock 1.0 at L = 2,000).
   * - DR-9
     - Stalling every stage and the far bank enables straight from enc_tready needs about
       380 ps of wire and fan-out against 380 ps available.
     - minor
     - Two-entry skid buffer at the encoder port.
     - r19, pass for timing only. With the 380 ps input delay on enc_tready, setup passes at every
       corner in both modes on revision A (worst +14.5 ps, into a profile macro) and on revision B
       (worst +13.6 ps, into the correlator). The enc_tready paths were never reported on their
       own.
   * - DR-10
     - A registered minimum tree of 63 nodes carrying the minimum and two neighbours is about
       15,000 instances.
     - minor
     - Serial drain into one comparator, 640 cycles per stream at 32 lanes, inside the latency.
     - latency, pass (LATENCY reads 2,971 cycles at 136 profile entries and 7,051 at 544, in r18
       and r19). The 4K figure derived from them, 31,611 cycles against at most 40,000, passed the
       goals check of revision B's whole sign-off run in r19. The bench run does not judge it.
   * - DR-11
     - The first plan put revision B's loss of free area at a fifth, faced the profile macros'
       pins down, which their west-edge pins cannot do, and left out the hold of the 2,240 macro
       inputs (55 ps with derate, about 11,000 delay cells if met by buffers).
     - minor
     - The area outside the macros shrinks by 16.2% at the synthesized area (the whitespace by
       21.4%, see SP-6), profile
       pins of each pair face one common vertical channel, and the first clock tree decides
       between hold cells and early macro clocks.
     - r05 and r07, settled as recorded. r05 put 1,206 hold buffers at macro inputs, and r07 with
       delay cells 73, so the macro clocks stay on the register tree. Hold passes at every corner
       after the closing stage in r19 (worst +4.8 ps on revision A and +0.5 ps on revision B, both
       at FF), and after the clock trim (worst +1.4 ps on revision A at FF in r22, and +2.8 ps on
       revision B at FF in r23). The area and pin-facing parts are floorplan figures, which no run checks.
   * - DR-12
     - With y down, reading the column and row roll estimates the same way averages any roll to
       zero.
     - minor
     - One sign convention, with roll from (m_T - m_B)/(H/2) and (m_R - m_L)/(W/2).
     - motion, pass (CORR_ROLL of each sign for rolls of +0.03 and -0.03 rad).
   * - DR-13
     - The macros drive rd_out unknown while ce_in is low, so read data lasts one cycle and a
       stall loses it.
     - minor
     - Every read is registered in the cycle its data appears, and a stalled word is parked.
     - stalls, pass (encoder stalls 1 to 48, NoC gaps 0 to 24, NoC latency 4,000).
   * - DR-14
     - A flop behind a gate that is closed during reset is never reset, so enc_tvalid can be
       unknown after power-up.
     - minor
     - Every gate is open while its unit's reset is asserted.
     - Four-state reset simulation (``make reset-x``), pass on the RTL of commit c629e8d in r18.
   * - DR-15
     - The ring has no ready, and the node cannot take packets for a few cycles after
       rst_ring_n rises.
     - minor
     - A quiet time of 4 clk_ring cycles is specified.
     - reset_ring, pass (a write in the last two cycles of the quiet time is dropped, and a read in
       the next cycle is served). No packet is sent in the first two quiet cycles.
   * - DR-16
     - The later last line of both streams never comes when one camera is disabled and sends
       nothing.
     - minor
     - Only the streams enabled in the pair count.
     - single, pass (one stream enabled, the other silent or sending frames that are ignored).
   * - DR-17
     - The first frame after a reset or an enable has no correction and would flag late.
     - minor
     - That frame uses the zero correction and raises no error.
     - reset_core and status, pass (STATUS.late clear after a core reset with WARP_DELAY 1, and
       after a stream enable). reset_ring passes too, but it reads no STATUS after a first frame, so
       it does not show this case.
   * - DR-18
     - test_mode masks the resets, so the flops hold scan data after shift.
     - minor
     - Both resets are applied after shift mode.
     - Scan shift simulation (``make scan-shift``) on the closing-stage netlists of both revisions
       in r19, pass (16 chains, both resets after the shift, then a frame pair). It needs a placed
       database, so it was not run with the bench.
   * - R2-1
     - With the filter c = (1 - k)(c_prev - m) and the origin at nominal + c, the correction
       runs against the motion, so a shake of m pixels moves the output by about 2m.
     - serious
     - c = (1 - k)(c_prev + m), with the origin at nominal + c.
     - motion, pass (the shaken pairs come out steadier than they go in). The steadiness is measured
       on the model's output, and the bench checks the design's output beats against it.
   * - R2-2
     - On a flat frame all SADs are equal, so the first shift (-64) wins and reports a
       full-range motion, and L = B = R divides by zero.
     - serious
     - Equal SADs keep the shift nearest zero, then the negative one, and den = 0 gives no
       subpixel term.
     - motion, pass (still frames give zero correction, and a pair after black frames gives no
       motion).
   * - R2-3
     - A commit that completes between stream 0's and stream 1's frame starts gives the two
       frames of one pair different geometries, which the pair's common search and warp cannot
       serve.
     - serious
     - The configuration is taken once per pair, at its first tuser.
     - ring, pass (stream 1 starts 1,500 cycles after stream 0, and a commit lands in between).
   * - R2-4
     - A frame searched against a previous profile of another length compares unrelated entries
       and reports a false shift.
     - minor
     - A geometry change between pairs restarts both streams.
     - ring, pass (a geometry of 256 x 32 committed in mid-frame restarts both streams).
   * - R2-5
     - At a stride of 4,096 bytes all 36 lines of a strip cross a 4 KB boundary, which makes 72
       bursts. With 40 outstanding the rest wait a full latency, and the fill takes about
       2L + 350 cycles (4,350 at L = 2,000), longer than a tile.
     - serious
     - Up to 72 bursts outstanding.
     - workload, pass (a stride of 4,096 bytes, 72 bursts a strip, at L = 2,000).
   * - R2-6
     - With the core sampling the held registers at its next frame start, a new commit or a ring
       reset can change them while they are sampled, and a ring reset that drops the request in
       mid-transfer loses or tears the commit.
     - serious
     - The core copies the held registers into a pending copy as soon as the request crosses,
       and a ring reset keeps the request and held data until acknowledged.
     - reset_ring and reset_both, pass (resets in ring cycles 0 to 10 and 0 to 8 after the commit
       write). A new commit during a transfer is run in ring (three commits back to back), which
       passes.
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
     - overrun, pass (a period at the minimum of 10,637 cycles, at 256 x 16 with L = 2,000, is
       warped, and one cycle below it is skipped).
   * - SP-2
     - At 256 x 16 with the reset WARP_DELAY of 40,000 and a frame period of 20,000, the next
       pair_done arrives while the previous timed start is pending, which had no defined
       outcome.
     - minor
     - The later pair_done replaces the pending start, and the earlier pair is skipped with
       STATUS.overrun. Software keeps D between the latency and the frame period.
     - overrun, pass (WARP_DELAY of 20,000 against frames every 8,048 cycles, so each pair_done
       replaces the pending start).
   * - SP-3
     - With both streams enabled and camera 1 silent, stream 0's complete frame waits for a pair
       that never completes. Every later stream 0 frame is early, and a commit that disables
       stream 1 does not help, because the waiting pair keeps its own copy. Only a core reset
       recovers.
     - serious
     - A frame whose previous frame waits in a pair that another enabled stream has not joined
       is early and drops that pair. Every other frame is then early, which STATUS.early shows,
       and a commit that disables the silent stream takes effect at the next pair.
     - single, pass (both streams enabled with stream 1 silent, then stream 1 disabled by a commit).
   * - SP-4
     - At 256 x 16 and 32 lanes, a commit that disables stream 1 lets stream 0's next frame start
       after its release (1,326 cycles after the last tap beat) and be done at about 2,354, while
       stream 1's search of the previous pair runs to 2,646. A correlator that ignores the new pair_done
       gives false early and late errors.
     - minor
     - The correlator and the fit take such a pair one deep, with their own copy of the
       configuration, and handle it after the previous one.
     - ring, pass (stream 1 disabled at 256 x 16, and stream 0's next frame at its minimum blanking
       of 1,326 cycles).
   * - SP-5
     - A ring node that passes every beat on in one clk_ring cycle from a flop has already sent a
       header when it sees that no data beat follows, so it cannot drop a lone header.
     - minor
     - One cycle of latency is kept. A lone header is passed on without being executed, and ring
       masters drop it.
     - ring, pass (a lone header on its own and between two packets is passed on and not executed).
   * - SP-6
     - In revision B the whitespace around the cells shrinks from 28,179 to 22,141 um2 (21.4%),
       while the 16.5% figure holds only for the area outside the macros. Channels sized on
       16.5% assume 6% more whitespace than revision B has.
     - minor
     - Channels and congestion targets are judged against the whitespace.
     - Not run. Neither the specification nor a check gives a bound for the whitespace or the
       channels, so no run judges this row. The nearest figures are r13's, from r12's global route
       with macros and halos left out (13.9% of row gcells at 95% or more, 27.1% under the profile
       row). Revision B has since been routed with no router violation in r15, r16, r18 and r19.
   * - SP-7
     - 132 to 172 mW over revision B's 50,320 um2 is 2.6 to 3.4 W/mm2. A grid pitched for
       3 W/mm2, which is revision A's upper figure, carries 14% less current than revision B may
       draw.
     - minor
     - The straps are pitched for revision B's density and used in both revisions.
     - r19, pass. Revision B's whole sign-off run measured a static IR drop of 1.74% on VDD and
       1.56% on VSS at 161.4 mW, against at most 3% per rail. Revision A's drop is 1.41% on VDD and
       1.09% on VSS (r19). After the clock trim, revision A's whole sign-off run measured 1.47% and
       1.09% at 163.0 mW (r22) and revision B's 1.82% and 1.65% at 161.6 mW, and after revision
       B's clock leaf stage and trim with RVT 1.74% and 1.57% at 161.4 mW (r23). Revision B was
       also routed in r15, r16 and r18.
   * - LY-1
     - One 4-bit entry register (``a_entry``) drove the read select of both streams' 12-entry
       caches and their write decode, and with ``a_sum`` the adders of both streams. After
       revision B's closing stage in r17, setup missed by 30.3 ps on 31 endpoints from
       ``a_entry[1]`` into stream 0's cache, and 250 ps of the 735 ps data path was the select's
       buffer tree (a BUFx6f, a BUFx16f, a BUFx12f and a BUFx8 clone with 11 loads). r12 had
       missed by 48.6 ps at global route on the same select.
     - serious
     - Each stream's cache registers its own copy of the beat sum and of the entry, loaded only by
       that stream's beats, with the entry as twelve one-hot selects. Each write enable comes
       straight from one select register.
     - r18 and r19, pass. After detailed route and before the closing stage, the worst path from
       the new select registers at SS is -0.4 ps on revision B and -4.2 ps on revision A, with no
       buffer tree in front (r18, STA of each final stage). After the closing stage setup
       passes at sign-off on both revisions (r19), worst +14.5 ps on revision A (``a_valid`` into
       a profile macro) and +13.6 ps on revision B (``corr_swap_q`` into the correlator), and after
       the clock trim with +5.5 ps on revision A (r22) and +8.1 ps on revision B (r23). The bench,
       coverage, four-state reset simulation and mutant check passed on the new RTL (r18).
   * - PR-1
     - With both streams enabled, stream 1's camera stops part-way through a frame while stream
       0's frame of that period is complete. Stream 0's later frames are early, and a commit that
       disables stream 1 does not help, because the pair that holds stream 1's incomplete frame
       stays open until a tuser of stream 1 or a core reset. With one stream enabled and its
       camera stopped in the same way, a commit that enables only the other stream leaves that
       stream's frames ignored.
     - serious
     - A tuser drops the collecting pair when the other stream has an incomplete frame in it and
       the pending copy disables that stream, and the frame is then handled as if no pair were
       collecting (interface, Frames and pairs, rule 2).
     - single, pass (both cases, the mirror of the second, and a disable committed before the
       other stream's next tuser). The run fails in these parts on the RTL before the fix.

Revision B floorplan proposal
=============================

This proposal was reviewed (section Review of the proposal below) and tried in run r13, which
stopped at placement by the review's rule. Revision B therefore kept r12's floorplan (the run
record of r13, section Decision). The proposal's figures were read from
revision B's databases and reports in ``build/eis_b``: the placement of r10, which r12 reused, and
the clock tree and global route of r12. We read them with OpenROAD queries on 4 threads that changed
nothing and are not kept in the repository.

Finding
-------

The four profile macros stand side by side along the west 57% of the north edge
(x = 2.2 to 172.6 um, from y = 97.2 um), with 8.0 um of rows between the two pairs since r10. The
correlator lies in the 28 um band under them and below it. The read data of all four macros meet in
stream 1's pin channel, the channel between the streams and the band (their loads' median x is
84.5 um for stream 0 and 131.9 um for stream 1), and the stage A registers that both streams load
stand just east of the row.

r12 misses setup at global route by 48.6 ps (TNS -8,751 ps) on ``u_profile/a_entry[0]`` into
``g_stream[0].cache[2][16]``. The four ``a_entry`` registers stand at x = 175 to 178 um, and the
path runs about 130 um west to stream 0's cache, over three macros. Its only buffers are at
x = 176.5, 127.2 (stream 1's pin channel) and 87.6 um (the channel between the streams), so its two
slow stages, 109 ps and the 135 ps OA211x2, end the runs over ``u_ram_s1_m1`` and ``u_ram_s0_m1``.
At placement (r10) the closest profile paths are stage A's ``a_sum[0]`` into stream 1's row sums
(+11.5 ps).

The congestion report of r12 gives the profile row M2 90% and M3 93%. That region contains the four
macros, and the router counts their obstructions as used (97% to 98% on M2 to M4 over the macros),
so the figure says little about the logic. Rows alone, from r12's gcell usage, with the macros and
their halos left out:

.. list-table::
   :header-rows: 1

   * - Rows of r12, global route
     - Gcells
     - At 95% or more on a layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Under the row, x = 2 to 173 um, y = 68 to 96 um
     - 14,950
     - 4,131 (27.6%)
     - 72%
     - 52%
     - 60%
     - 39%
     - 62%
     - 46%
   * - Under the core east of the row, x = 173 to 303 um, y = 68 to 96 um
     - 11,400
     - 1,380
     - 69%
     - 51%
     - 48%
     - 33%
     - 38%
     - 43%
   * - Channel between the streams
     - 2,058
     - 504
     - 61%
     - 78%
     - 34%
     - 72%
     - 46%
     - 62%
   * - East of the row, y above 97 um
     - 33,222
     - 4,117
     - 63%
     - 53%
     - 38%
     - 36%
     - 36%
     - 43%
   * - South middle, between the bank groups
     - 23,826
     - 1,611
     - 58%
     - 45%
     - 37%
     - 32%
     - 50%
     - 41%
   * - Every row of the core
     - 98,694
     - 13,737 (13.9%)
     - 63%
     - 52%
     - 43%
     - 38%
     - 45%
     - 44%

Over the profile macros M5 and M6 are at 82% and 69% (M5 includes the macro grid's straps), where
the core's rows average 38% and 45%.

The empty parts of the placement are smaller than the picture of r10 suggests. Cell area over free
area in bins of 30 by 30 um, top row first (``--`` is a bin mostly under macros):

.. code-block:: text

    y 152-181    --   36%   47%    --   36%   32%   26%    6%    3%    4%
    y 122-152    --   29%   32%    --   29%   47%   49%   45%   34%   26%
    y  92-122   22%   36%   39%   30%   28%   47%   51%   50%   52%   47%
    y  62- 92    1%   40%   51%   53%   52%   49%   52%   52%   52%   11%
    y  32- 62   21%    --   32%   41%   41%   40%   52%   27%    --   23%
    y   2- 32   20%    --   27%    1%    2%   11%   17%   26%    --   21%
    x from       2    32    62    92   122   152   182   212   242   273

The core's mean is about 31%. The north-east quarter as a whole (east of the row, above 97 um) holds
3,543 um2 of cells, 32% of its area: profile logic of both streams, the motion fit, the tile
sequencer, the configuration crossing, the register file and the ring node. Only its top 30 um east
of x = 212 um is nearly empty. In the south middle the bins below 32 um between x = 92 and 182 um
hold 1% to 11%.

Proposed placement
------------------

Stream 0's profile pair, the bank groups and the west, south and east pins stay where r12 has them.
Stream 1's pair moves to the east end of the north edge, and the north pins move, in their order, to
the middle of the rows between the pairs.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Group
     - Placement (um)
     - Rule in revision B's floorplan script
   * - Stream 0 profile pair, ``u_ram_s0_m0`` (MY) and ``u_ram_s0_m1`` (R0)
     - x = 2.160 and 49.032, y = 97.2
     - as the common floorplan script places it
   * - Stream 1 profile pair, ``u_ram_s1_m0`` (MY) and ``u_ram_s1_m1`` (R0)
     - x = 213.516 and 260.388, y = 97.2
     - moved east with its two hold blockages until at least a bank channel's rows (7.992 um)
       lie between its halo and the core's east edge. The shift is the core edge less a bank
       channel plus one halo less the east edge of ``u_ram_s1_m1``, rounded down to 0.108 um
       (121.068 um, leaving 8.006 um of rows).
   * - Bank groups
     - x = 2.160 to 91.564 and 213.300 to 302.704, y up to 66.96
     - unchanged
   * - North pins, test and scan, clocks and resets, ring, irq
     - x = 121.0 to 174.8 (clk_core at about 138.7)
     - the span of the north groups (53.76 um) centred on the rows between the pairs' halos
       (83.362 to 212.436 um), in today's order and pitch
   * - West, south and east pins
     - as in revision A
     - unchanged

The step that opens the channel between the streams becomes this move. A second step removes the
north pins and places them again with ``eis::place_side`` from the new start. The pairs then face
each other across 129.1 um of rows, and no two macro backs meet, so the channel between the streams
is not needed. The script would stop if the north span and 5 um each side do not fit between the
halos, or if the rows east of the pair are narrower than a bank channel's.

Why it should relieve the row
-----------------------------

The nets between the two streams' parts of the profile unit are:

- the read data of every macro to the stream select in front of the correlator (4 x 256 nets, bits
  255 to 252 carry no entry)
- up to 65 stage A and stage B register outputs (``a_sum``, ``a_entry``, the addresses, slot and row
  word) that both streams' caches, row sums and macro ports load
- the correlator's stream, enables and two addresses into each pair's address select (19 nets)
- a few pair-control nets (write macro, ownership).

With the pairs at the two ends, this traffic meets in 10,840 um2 of rows between them (today about
4,900 um2 in the same box, in stream 1's pin channel, the channel between the streams and east of
the row). The correlator and the stream select can rise from the 28 um band into those rows, and the
motion fit, tile sequencer, configuration crossing, register file and ring node (about 2,650 um2)
move from the north-east corner to the rows under the north pins, beside the ring pins. No region or
placement constraint is added, so that the run shows the floorplan's own effect. Stream 0's read
data then cross ``u_ram_s0_m1`` and stream 1's cross ``u_ram_s1_m0``, two crossings 131 um apart,
where today the traffic of both pairs meets over ``u_ram_s0_m1``, the channel between the streams
and ``u_ram_s1_m0``. At 12 M4 and 9 M6 tracks per 0.57 um gcell, the 84 um height of the row offers
about 3,100 horizontal tracks, of which the 512 read-data nets from each side take about 16%.

The wire does not get shorter. Each bit of the correlator's read data joins a bit of stream 0 and
the same bit of stream 1, so the two wires of each bit pair together span at least the distance
between the two pin edges. That distance grows by the move, from 90.3 to 211.4 um, which adds at
least 62,000 um for the 512 bit pairs (7% of r12's 887,519 um after global route). In r10's
placement the read-data nets have a mean HPWL of 57.3 um (stream 0) and 29.6 um (stream 1). The
stage A registers load both pin channels, whose middles move from 90 to 211 um apart. In the middle
of the new rows (x = 147.9 um), ``a_entry`` would reach each channel over about 106 um of rows and
one macro, against today's 130 um and three macros to stream 0 and 43 um and one macro to stream 1.
The gain has to come from spreading, not from length.

Risks
-----

- One set of stage A registers drives both streams. If the placer leaves it near one pair, the far
  stream's ``a_entry`` and ``a_sum`` paths get longer than r12's worst. A floorplan cannot split
  these registers. The RTL was frozen at commit c20cbf5, and its one change since (commit c629e8d,
  row LY-1) gives each stream's cache its own copy of the entry and the beat sum.
- A macro output arrives after 240 ps with its derate, which leaves about 550 ps for the wire and
  the read select (Kaituna-EIS specification, Timing). Each pair's read data will run about 106 um
  to a select in the middle, over one macro (33 um with no site).
- The hold blockages move with the pair, so each profile pin edge keeps its band. Each macro's clock
  branch is aimed at the register mean, and with the clock pin near the middle every branch changes
  length (the profile macros lie 101 to 238 um from clk_core's pin in x today, 73 to 138 um in the
  plan). The profile macro inputs made most of the difference between the two revisions' hold repair
  in r08, and r12 meets hold at global route with little margin.
- The top encoder pins reach y = 97.85 um, above the bottom of stream 1's pair (97.2 um) and its
  halo (96.12 um). With the pair against the core edge, the top four or five would face its halo or
  its M4 obstruction. The 8.0 um of rows east of the pair is there for them, but pin access is seen
  only at detailed route. The north pins face rows.
- The M5 strap pitch follows the shortest row segment. The rows east of the pair (8.006 um) replace
  the channel between the streams (8.006 um), and no row is shorter than a bank channel's (7.99 um),
  so the grid should stay as in r10 (M5 6.48 um, M6 15.12 um, M7 to M9 8.64 um). The floorplan log's
  grid line shows it.
- For the legalizer (DPL-0036 in r08), every point over stream 1's pair is at most 17.7 um (half a
  macro with its halo) from a row, within the legalizer's 27 um. The far west of ``u_ram_s0_m0``
  above 123 um stays out of reach, as in r10.
- The north pins' 53.76 um span fits 129.1 um of rows with 37.7 um to spare each side. The floorplan
  check compares every north pin's x with revision A, so it will fail. It must compare the side and
  order of the north pins instead, and be seen to fail on two north pins swapped.
- clk_core's pin moves from x = 256.6 to about 138.7 um, 14 um from the core's middle. The tap's
  port registers get nearer the root and the encoder's farther, and the port-register branches, SRAM
  branches and late and early leaves were tuned on r12's tree (register skew 88.6 ps at typical).
  clk_ring's tree follows the register file and ring node. Scan chains are stitched by location and
  follow the scan pins, and r10's closest placed path (+5.1 ps) ends at ``scan_out[8]``.
- The specification's floorplan (Macros and logic, Clock trees) and the README's pin row describe
  one profile row and the register file in the north-east corner. Both change if the proposal is
  taken up.

How it will be judged
---------------------

The run is ``make grt check-floorplan image congestion CONFIG=flow/eis_b.mk BUILD=build/eis_b`` on 4
threads with r12's netlist. The congestion report's regions assume one row of four macros, so they
will be replaced by rows-only regions (the band under each pair, the rows between the pairs, the
south middle, every row) and run on r12's database as well. The pictures are compared with the
placement picture in the run record of r10 (section Results) and the congestion picture at the
start of the run record of r12.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - r10 or r12
     - Expected
   * - Floorplan: stream 1's shift, rows east of the pair
     - 7.992 um shift, 8.006 um between the streams
     - 121.068 um, 8.006 um
   * - Floorplan: shortest row, M5 pitch
     - 7.99 um, 6.48 um
     - unchanged
   * - Placement: setup slow
     - +5.1 ps (r10)
     - at least +5.1 ps
   * - Placement: densest 30 um bin
     - 53% (r10)
     - below 50%
   * - Placement: stage A registers
     - x = 175 to 178 um, east of the row
     - in the rows between the pairs
   * - Placement: utilization
     - 55.92%
     - unchanged (same netlist)
   * - Clock tree: register skew, hold buffers
     - 88.6 ps, 3,961 (r12)
     - no worse
   * - Global route: overflow, wire
     - 0, 887,519 um (r12)
     - 0, within 10% of r12
   * - Global route: rows at 95% or more on a layer, x = 2 to 173 um, y = 68 to 96 um
     - 27.6% of gcells (r12)
     - near the core's 13.9%
   * - Global route: setup slow (TNS)
     - -48.6 ps (-8,751 ps) (r12)
     - better than r12, with the worst ``a_entry`` path of each stream and the worst read-data
       path reported
   * - Global route: hold slow and fast
     - +14.6 and +5.4 ps (r12)
     - at least 0
   * - Global route: utilization
     - 57.97% (r12)
     - at most 58%
   * - Floorplan check
     - passes against r11's revision A
     - passes, north pins by order

We take the floorplan if setup at global route is better than r12's, with hold met and no overflow.
Otherwise revision B keeps r12's floorplan, and the run is recorded.

Review of the proposal
----------------------

The proposal was checked against revision B's r10 placement and r12 clock tree and global route in
``build/eis_b`` (their reports, logs and global route database), the floorplan scripts and the
specification's Floorplan and Clocks parts, with read-only OpenROAD queries on 4 threads. These
figures were reproduced: the macro and pin positions, stream 1's shift of 121.068 um with 8.006 um
of rows east of the pair, the north span of 53.76 um from 121.0 um, clk_core's move from 256.6 to
138.7 um, the cells of the -48.6 ps path, and the rows-only gcell usage (every row 98,694 gcells,
13,737 at 95% or more; under the row 27.1% with our halo mask against the proposal's 27.6%). The
30 um bin table, the read-data HPWL and the 4,900 um2 of today's rows were not checked.

Nothing in the specification forbids the move. Revision B's macros may move, every profile pair
stays mirrored on the north edge and clk_core still enters there. The west, south and east pins
keep revision A's coordinates and the north pins keep their order and pitch. The findings are
below, and the last column gives what run r13 showed for each.

.. list-table::
   :header-rows: 1
   :widths: 7 37 7 29 20

   * - ID
     - Finding and evidence
     - Severity
     - Required change
     - Covered by
   * - RB-1
     - The integration notes (Revision B) state that the north pins keep their x coordinates, and
       the proposal moves them from 238.9 to 292.7 um (r12) to 121.0 to 174.8 um. The risk list
       names only the specification and the README. Keeping them would put them over stream 1's
       new pair (213.5 to 293.6 um), with clk_core at 256.6 um in its pin channel.
     - serious
     - State the north-pin move as a change of the block's interface, and list the integration
       notes and the LEF abstract among what changes with it.
     - r13, not needed. The floorplan was not taken, so the north pins and the interface are
       unchanged.
   * - RB-2
     - Part of the miss is clock, which the finding leaves out. On the r12 path the launch clock
       arrives at 445.0 ps and the capture clock at 417.3 ps, less 6.8 ps of CRPR, which is
       20.9 ps of the 48.6 ps. After global route the setup skew is 326.4 ps
       (``g_stream[1].right_row[3][12]`` at 694.6 ps). The proposal only judges the tree's
       88.6 ps register skew, which comes from placement parasitics.
     - serious
     - Split the miss into wire and clock in the finding, and judge the clock arrivals of the
       profile unit after global route as well as at the tree.
     - Not reached. r13 stopped at placement, before the clock tree.
   * - RB-3
     - r12 has 14 pins over the 320 ps slew limit after global route, all in the profile unit.
       The worst is 508.8 ps, at leaf buffer inputs of ``g_stream[1].right_gclk`` and
       ``g_stream[0].left_gclk``. Stream 0's ``left_gclk`` leaves are spread from x = 42.8 to
       192.3 um, and stream 1's stand from 194.8 to 222.0 um, east of the row. This is the same
       crowd, but neither the finding nor the judging table mentions it.
     - serious
     - Add the count and worst value of the slew misses after global route to the judging
       table, no worse than r12's 14 and 508.8 ps.
     - Not reached. r13 stopped at placement.
   * - RB-4
     - The cause rests on the final worst path. When r12's setup repair at global route started,
       there were 745 failing endpoints at -142.2 ps, and the worst were a correlator lane
       (``gen_lane[31].prev_in[18]``), then stream 1's macro write data and row sums. The repair
       ended at -37.7 ps on ``scan_out[9]``. After 1,474 hold buffers, ``a_entry`` gave -48.6 ps.
       The final figure therefore moves by about 11 ps with repair steps alone, and "better
       than r12" can be met by that noise.
     - serious
     - Report the figures at the start of the repair (WNS, TNS, endpoints) and the final
       figures, each with the failing endpoints grouped by unit, for r12 and for the new run.
       The final setup must be at least 11 ps better than r12's, with TNS and the endpoint
       count lower.
     - Not reached in r13. Global route keeps no database before its repair, so only the log line
       (WNS, TNS, endpoint count) is available at that point.
   * - RB-5
     - The path is unlikely to gain 48.6 ps from length. By the proposal's own figures the run to
       stream 0 shortens from 130 to about 106 um, and the run to stream 1 grows from 43 to about
       106 um. The 135 ps stage (``_24903_`` at x = 43.6 um in stream 0's channel, driven from
       87.4 um) still crosses ``u_ram_s0_m1`` or has to detour through the band. With no
       constraint, the stage A registers can again settle far from one stream.
     - minor
     - After placement, stop before the tree (860 s and 3,712 s in r12) if the stage A
       registers are not between the two pin channels, or if placed setup is below +5.1 ps.
       Report each stream's worst ``a_entry`` path at placement.
     - r13, applied. The stop fired on placed setup (+0.9 ps against +5.1 ps), with 50 of 51 stage A
       registers between the pin channels and the worst a_entry paths at +0.9 and +21.3 ps.
   * - RB-6
     - The decision rule uses only setup, hold and overflow. The table's other rows do not bind,
       although a utilization above 58% fails the floorplan check (r10: 58.14%). "Near the core's
       13.9%" is not a bound.
     - minor
     - Make every row of the table that decides the outcome binding, with a number: the
       floorplan check passes, rows under the row at 95% or more on at most 20% of gcells, and
       wire within 10%.
     - r13, partly. Its table gives a bound for every figure it reached, and placed setup and the
       densest bin (54% against below 50%) missed theirs. The bounds after global route were not
       reached.
   * - RB-7
     - clk_core moves 118 um west, while the encoder port registers stay low on the east edge.
       The spread of the port registers from the mean clock arrival is a sign-off figure (at
       most 42 ps, 28 ps in r11), and it is not among the judging figures.
     - minor
     - Add the port-register spread from the clock report of the tree database.
     - Not reached. r13 built no clock tree.
   * - RB-8
     - The run in ``build/eis_b`` overwrites r12's databases. These are the fallback, and the new
       rows-only regions are to run on them too. ``make check-floorplan`` there compares with
       ``build/eis_a`` by default, which failed in r12.
     - minor
     - Build the candidate in a build folder of its own, and name r11's revision A database as
       the floorplan check's reference.
     - r13, done. The candidate was built in a folder of its own and checked against r11's routed
       revision A. The floorplan check of revision B now compares with revision A's committed pin
       table and needs no reference database.
   * - RB-9
     - Revision B's floorplan script stops with FLW-0935 once the profile row ends at 293.6 um.
       Placing the north pins again also fails with FLW-0926 unless their entries are cleared
       first, as the west pins' entries are.
     - minor
     - Replace FLW-0935 with the check between the halos, and clear the north entries before
       the pins are placed again.
     - r13, done. The floorplan came out as proposed, with the north pins placed again (FLW-0936,
       FLW-0938). The change stays in commit cffbfc0 and is not in the current floorplan script.

Verdict: accept with the changes RB-1 to RB-9. The move is likely to relieve the rows under the
profile macros and the channel between the streams, because it opens 10,840 um2 of contiguous
rows where the traffic of both pairs meets today. It is not shown to close the -48.6 ps path,
because 20.9 ps of that miss is clock and the worst run shortens by only about 24 um. The run
is therefore an experiment with a decision rule, and the rule must hold against repair noise and
against the interface change it brings.
