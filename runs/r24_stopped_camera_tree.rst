r24: a stopped camera's pair, and revision A laid out again from the new netlist
===============================================================================

Runs:

- RTL checks at commit 0eec4e6 (the profile unit of 07b900e and the bench that covers it):
  ``make bench coverage mutants reset-x reset-x-fault``, and ``tb/run.sh`` on the RTL before the
  fix (commit c936b15's rtl/ with the new bench).
- Revision A, first try (the flow of commit 0eec4e6, build empty at the start): ``make views`` on
  8 threads, which stopped in the global route. Revision B beside it, on 4 threads, stopped there
  too, and a scratch copy of its global route was run with the balance's congestion allowed.
- Scratch tree steps of revision A on the first placement, and read-only OpenROAD queries of the
  clock paths on its tree-step database.
- Revision A and B again with the changes of commit 7a61235 (in the working checkout before they
  were committed): floorplan through global route, then ``make final`` (A on 8 threads, B on 8
  threads from detailed route, one detailed route at a time), revision A's floorplan check and its
  faults, ``make early``, the scan shift simulation and its faults, revision B's floorplan check,
  and the clock report on revision A's routed database.
- A local run of ``.ci/run`` on a fresh clone of commit 569282a, on 7 cores beside a detailed
  route.

The build folder of earlier sessions was gone, so both revisions started from an empty build.

The fault
---------

A camera that stops part-way through a frame kept its pair collecting for good. With both streams
enabled and stream 0's frame of that period complete, stream 0's later frames were early (its
complete frame waited for the pair), and a commit that disabled stream 1 changed nothing, because
the pair ends only when it is complete, when the stream that owns the incomplete frame sends a
new tuser, or (for a pair that the other stream never joined) by an early frame. With one stream
enabled and its camera stopped, a commit that enabled only the other stream left that stream's
frames ignored, since a stream may open a pair only when none collects frames. Only a core reset
or a tuser of the stopped camera recovered.

The fix (commit 07b900e, ``rtl/eis_profile.sv``, frame start decisions): a tuser of stream s drops
the collecting pair when the other stream has an incomplete frame in it and the pending copy
disables that stream. The frame is then handled as if no pair were collecting frames, so it opens
a new pair at once, and a complete frame of stream s in the dropped pair stays as its previous
profile. The interface states it as rule 2 of Frames and pairs.

The bench's run ``single`` now ends with a camera that stops part-way through a frame (both cases
of the review table's row PR-1, the mirror of the second, and a disable committed before the
other stream's next tuser). It was first a thirteenth run; sign-off's design check allows twelve
(``fail bench/runs: 13 runs (at most 12)``), so its sections moved to the end of ``single``
(commit 0eec4e6). On the RTL before the fix ``single`` passes its earlier records and fails in
the new part::

    ERROR single cycle 610811 (514303.053 ns, record 467): STATUS (0x40) reads 00000001, expected 00000000 under mask ffffffff
    ERROR single cycle 610870 (514353.053 ns, record 468): FRAMES (0x48) reads 00000003, expected 00000009 under mask ffffffff
    ERROR single cycle 630871 (531194.225 ns, record 469): time-out after 20000 cycles: output of pair 28 stopped at tile 0 pixel 0 (1382 bursts of it checked)
    BENCH FAIL single: 3 errors

Pair 28 is the first pair after the commit of CTRL = 0x101. Each of the other three parts, run
alone from power-up on the old RTL, failed as well (FRAMES short and a time-out on the missing
output); those runs were scratch cases and are not kept. On the new RTL::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     5 of 5 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 168 s

Coverage leaves out the same three points as before. The mutant check caught 29 of 30 drawn
mutants and 19 of 20 in control logic, with the same two survivors (``u_correlator.drain_stream``
and ``u_tile_sequencer.fit_keep[1]``). The four-state reset simulation passed and failed on its
fault copy, as it must. ``single`` takes 4.7 s of the twelve runs' 19.3 s in ``tb/run.sh``.

Layout of the new netlist
-------------------------

Revision A's synthesis of the new RTL took 158 s. The first tree step on the new placement, with
the flow of commit 0eec4e6, read a register skew of 168.7 ps at typical by the placement estimate
(r18's tree, on the netlist before: 98.6 ps). The global route balance then climbed instead of
converging, and its incremental route stopped on congestion in both revisions::

    A: round 0: register skew 230.1 ps at typical (global route); 970 groups, mean 265.2 to 445.3 ps, target 362.3 ps
       round 1: register skew 222.5 ps ... mean 304.4 to 473.9 ps, target 403.8 ps
       round 2: register skew 155.9 ps ... mean 355.2 to 445.5 ps, target 422.5 ps
       [ERROR GRT-0116] Global routing finished with congestion.      (round 3's incremental route)
    B: round 0: register skew 239.5 ps at typical (global route); 963 groups, mean 277.0 to 456.5 ps, target 364.2 ps
       [ERROR GRT-0116] Global routing finished with congestion.      (round 0's incremental route)

A scratch run of revision B's global route with ``-allow_congestion`` on the balance's incremental
routes went through all rounds (239.5, 162.0, 155.2, 135.9, 127.9, 140.0 ps, back to 127.9 ps) and
was stopped in its repair at -73.2 ps of setup. The balance adds delay stages to every early group
to meet the latest one, so a late outlier costs hundreds of buffers along the profile row.

The late registers, traced back through the tree on revision A's tree-step database (typical,
placement estimate)::

    418.2 u_profile/g_stream[0].left_row[10][18] (27.2, 202.0)      above profile macro s0_m0
    388.0 clkbuf_part_4 (27.4, 202.2)
    334.6 clkbuf_channel_0 (41.8, 114.5)                           mouth of channel 0
    277.7 clkbuf_part_11 (43.0, 202.2)                             top of channel 0
    203.1 clkbuf_0_u_profile/g_stream[0].left_gclk (60.3, 114.8)
    183.0 u_profile/g_stream[0].u_left_gate/u_icg (60.4, 114.5)

    382.6 u_profile/g_stream[0].right_row[7][7] (122.4, 175.0)     channel 2, stream 1's channel
    358.0 clkbuf_leaf_24_u_profile/g_stream[0].right_gclk (121.9, 179.3)
    309.8 clkbuf_2_3_0_u_profile/g_stream[0].right_gclk (124.0, 185.2)
    207.8 clkbuf_0_u_profile/g_stream[0].right_gclk (61.1, 115.0)
    183.0 u_profile/g_stream[0].u_right_gate/u_icg (61.1, 114.8)

against a register mean of 291.9 ps. Placement had put 34 of stream 0's left row registers and 33
of its right row registers in channel 2, 80 um east of their gates, and 13 cells of revision A
(43 of revision B) in the rows above the profile macros, which only the channels reach. The root
buffers at channel 0's mouth then drove 100 ps of wire into channel 2, and the registers above the
macros were clocked up channel 0, back down to its mouth and up again.

Two changes (commit 7a61235):

- ``flow/scripts/cts_gate_copies.tcl``, before the tree: a clock gate whose registers stand
  mostly in the profile row's band gets a copy, on the same clock, enable and test enable, in every
  other channel that holds at least eight of them, and those registers move to the copy.
- ``floorplan.tcl``: the profile macros' north halos reach the core's top edge (1.86 um), so the
  rows above the macro row are cut.

With the copies alone (scratch, revision A's first placement) the tree step read 130.1 ps, and the
latest registers were then those above the macros (391.9 ps). With both, on a new placement:

.. list-table::
   :header-rows: 1

   * - Figure (typical unless marked)
     - A, first try
     - A, commit 7a61235
     - B, commit 7a61235
   * - clock gate copies
     - 0
     - 4
     - 8
   * - tree step register skew, placement estimate
     - 168.7 ps
     - 115.1 ps
     - 106.5 ps
   * - global route balance, rounds 0 to 5
     - 230.1, 222.5, 155.9, stopped (GRT-0116)
     - 153.1, 83.6, 76.8, 73.8, 70.9, 70.8 ps
     - 159.7, 90.2, 77.3, 69.0, 68.9, 76.0 ps (round 4 taken back: 68.9 ps)
   * - global route overflow
     - stopped
     - 0
     - 0
   * - after the repair, slow setup / hold WNS
     - -
     - -8.7 / +9.9 ps
     - -16.0 / +9.6 ps
   * - after the repair, fast hold WNS
     - -
     - +8.2 ps
     - +4.7 ps

Revision A's worst setup path after the global route repair ends on the enable of stream 0's left
row clock gate (from ``u_profile/rst_q``), which is clocked about 130 ps before the registers. The
grt stage took 2,085 s (A, 8 threads) and 2,235 s (B, 4 threads).

The outline grew with the new netlist: revision A's die is 304.884 x 204.660 um (62,398 um2,
within 61,350 to 63,800), against 304.236 x 205.200 um before. ``flow/pins_a.csv`` was written
again from revision A's placed database (the pins are fixed at the floorplan), and the pin table
fault's patch follows it. Revision B's floorplan check then passed against it, and revision A's
floorplan check, its faults, the early sign-off run and the scan shift simulation with its faults
passed on the new placement (the figures of the floorplan check: utilization 49.98% and 56.02%,
SLVT 0.1% and 0.2%).

The placement picture of revision A (``runs/img/r24_place_a.png``) shows the profile unit in
channels 0 and 2, under the row and east of it.

Revision A's detailed route
---------------------------

``make final`` on 8 threads: the detailed route went from 24,087 violations through 2,977, 1,594,
23, 1 and 1 to 0 in seven iterations, 56 min 56 s at a peak of 37.9 GB (the stage 3,658 s), and
the final stage took 490 s. The final stage's report (one corner loaded, before the closing stage)::

    wns max -27.77     u_profile/corr_stream_q -> u_correlator/gen_lane[31].prev_in[13]
    hold    -10.62     g_stream[0].right_row[3][6] -> u_profile/u_ram_s0_m0/u_ram (macro input)
    slew    one pin 3.35 ps over 320 ps (u_profile/_30139_/B1)

The clock report on the routed database with its extraction (``scripts/clock_report.tcl``, the
closing stage and the trim not yet run)::

    typical clk_core register pins   9839  insertion min  273.1  mean  323.1  max  375.9 ps  skew  102.7 ps
    FAIL typical clk_core register skew 102.7 ps (budget 60 ps at typical, routed)
    PASS typical worst clock-pin slew 56.4 ps at u_profile/g_stream[0].right_row[1][5]$_SDFFCE_PP0P_/CLK
    slow    clk_core register pins   9839  insertion min  343.7  mean  427.2  max  497.5 ps  skew  153.8 ps

The latest registers are the whole of stream 0's cache clock (all its leaves at about 375 ps,
about 50 ps after the mean), a gated subtree that the closing stage's clock balance moves at its
gate. r18's routed trees on the netlist before, ahead of the same stages, read 106.3 and 88.5 ps,
and those reached 58.9 ps (A) and 59.2 ps (B) after the closing stage, the leaf stage and the
trim. The global route balance had estimated 70.8 ps for this tree, so its estimate of the gated
subtrees is about 30 ps short on this placement; that was not analysed further.

Revision B's detailed route then took the lock: 25,580 violations down to 0 in eight iterations,
60 min 23 s at a peak of 35.6 GB (the stage 7,190 s, the wait for revision A's route included),
and its final stage (396 s) read a worst setup slack of -21.58 ps (TNS -74.0 ps) before its
closing stage. Its routed tree was not measured.

The routed layout (signal metals, ``runs/img/r24_route_a.png``) is from the final stage's GDS,
before the closing stage.

What was not run
----------------

- The closing stage, clock leaf stage, trim, hand-off views and the whole sign-off runs of both
  revisions on the new netlist. Revision A's closing stage would take about 1.5 hours and its
  sign-off run about 50 minutes, more than the session had left after its detailed route.
- The rtl, equiv and gatesim checks on the new netlist, so the clock gate copies have not yet been
  through sign-off's equivalence checks. The frozen check of revision B may count the copies'
  clock connections as well.
- ``make pin-table-compare`` against revision A's trimmed database (the table was written from its
  placed database).
- ``make signoff`` from a clean checkout and the release run.
