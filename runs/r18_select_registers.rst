r18: select registers in each stream; both revisions rebuilt from synthesis
===========================================================================

Runs, at commits c629e8d to b14fb02, in a checkout of their own (8 threads for revision A, 4 for
revision B up to global route and 8 from detailed route on, as the Makefile pins them):

- ``make bench``, ``coverage``, ``reset-x`` and ``mutants`` on the changed RTL.
- Revision A: ``make synth`` and ``make cts`` (synthesis, floorplan, placement, tree step), the
  placement checks (``early``, ``check-floorplan``, ``scan-shift`` and their faults), then
  ``make grt congestion`` four times (see below), then ``make route final eco``.
- Revision B: ``make cts`` from revision A's new netlist, ``make grt congestion`` twice, then
  ``make route final``.
- Scratch sessions: the clock nets of r17's routed revision A (``flow/scripts/clock_rc_dump.tcl``
  and ``scripts/clock_rc_fit.py``), tree dumps of r17's and r18's databases with either layer RC,
  a global route of r18's first tree without the balance (variant ``dev``), and one global route
  of revision A with the platform's layer RC in the balance's plan (variant ``platrc``, from a
  copy of the flow with that one line changed).

The select registers
--------------------

r17's whole sign-off run of revision B missed setup on 31 endpoints, all from the profile unit's
shared cache entry into stream 0's cache::

    fail setup/func/SS: -0.030336 ns (at least 0), u_profile/a_entry[1]$_DFFE_PP_/QN to u_profile/g_stream[0].cache[0][17]$_DFFE_PP_/D; 31 of 23331 endpoints miss

``a_entry[1]`` reached the cache through a BUFx6f, a BUFx16f, a BUFx12f (106 ps) and a BUFx8
clone with 11 loads (83 ps): 250 ps of a 735 ps data path. One 4-bit register drove the read
select of both streams' 12-entry caches, their write decode and, with ``a_sum``, the adders of
both streams. This is finding 2 of the review (high-fanout selects), and the path report is the
reason for the RTL change, which the RTL freeze asks for.

In ``rtl/eis_profile.sv`` each stream's cache now registers its own copy of the beat sum and of
the entry, loaded only by that stream's beats, and the entry as twelve one-hot selects; the read
is an AND-OR of the twelve entries and each write enable comes straight from one select
register. A beat of a stream is used only while ``a_stream`` names that stream, so the copies
hold what the shared registers held whenever they are read. The netlist has 24 one-hot and 20
sum registers in place of 4 and 10; synthesis area 28,929.7 um2 against 28,998.8 um2 before.

On the new RTL: ``make bench`` passed (pixels per clock 1, latency 2,971 and 7,051 cycles for
136 and 544 entries, as before), coverage passed, the four-state reset simulation passed, and the
mutant check killed 29 of 30 and 19 of 20 in control logic, with the same two survivors as r17
(correlator ``drain_stream``, sequencer ``fit_keep[1]``).

Revision A's placement of the new netlist: setup +5.9 ps at SS by the placement estimate
(u_tile_sequencer/frame_height[7] into strip_y0[3]); no ``a_entry`` or ``a_sum`` path is left
among the worst ten of any group, the profile's worst being ``a_stream`` into the macro address
at +53.4 ps. The floorplan check passed (utilization 50.00%, 50.34% with taps and endcaps, SLVT
0.2% of 75,534 cells, pins, 16 chains) and failed on both of its faults; the scan shift
simulation passed through all 16 chains and caught its faults.

Clock layer RC for the balance
------------------------------

r17 found the global route's estimate of the leaf groups' insertion 44.0 ps above the extraction
with 6.5 ps of standard deviation from group to group. On r17's routed revision A the clock nets'
wire capacitance by the platform's layer RC was 32.0% above the extraction on average (nets of
20 um or more), and the extraction's resistance 1.48 times the platform's. ``scripts/clock_rc_fit.py`` fits a
resistance and a capacitance for each layer by least squares over the 1,794 clock nets with wire
(``make clock-rc`` writes the fit afresh; the committed ``flow/scripts/grt_clock_rc.tcl`` is its
output from r17's database, and says so). The balance's plan now sources it after
``set_rc.tcl``. On r17's database, leaf groups' means against the extraction:

.. list-table::
   :header-rows: 1

   * - Layer RC of the estimate
     - Mean difference
     - Standard deviation
     - Range
   * - platform (r17's balance)
     - -44.0 ps
     - 6.5 ps
     - 28.5 ps
   * - fitted, all layers (committed)
     - -32.6 ps
     - 4.4 ps
     - 25.7 ps
   * - fitted M2 to M5, platform M6 and M7
     - -32.8 ps
     - 5.5 ps
     - 27.2 ps

What is left correlates with the sink's position (0.6 with y): the difference builds up in the
trunk's long nets, a few ps a stage, and no layer constant removes it.

Global route: four tries of revision A, two of revision B
------------------------

First try (commit c629e8d, both revisions side by side). The balance then stopped at the first
round that measured a worse skew than the round before and took that round's edits back:

- Revision B: 166.9, 104.7, 86.1, 87.7 ps; round 2's edits taken back, the balance stopped at
  86.1 ps.
- Revision A: 275.3, 117.9, 121.7 ps; stopped at 117.9 ps. Round 0 had a group at 490.8 ps
  against a tree step that gave at most 339.2 ps at typical. Both runs were stopped in their
  repair.

A global route of revision A's tree without the balance (variant ``dev``) showed the same 270 ps
with the platform's layer RC and 275 ps with the fitted one, so the fit was not the cause. The
late groups were stream 1's cache clock: its level-1 net (``clkbuf_1_0__f_u_profile/g_stream[1].
cache_gclk``, 13 pins, 83 um half-perimeter) ran 286 um in the global route, out of the channel
between the profile macros s1_m0 and s1_m1 over the top of the row and 80 um down M5 west of it,
134 ps from its driver to the leaves in the channel; two late branches from the row's east end
(``clknet_late_52_r3_0``, ``clknet_late_53_r3_0``) ran 141 and 146 um for 47 and 51 um. No clock
net of r17's global route was more than twice its half-perimeter plus 30 um long; these three
were. The new netlist's placement had put tree cells at the row's east end, inside the band of
the macro row, with loads in channel 2. ``eis::feed_channels`` (``cts_channels.tcl``), run on
that global route's database, found 18 crossings. Revision B has the channel feed on since r16;
revision A went without it (3 crossings in r16). Revision A now sets ``EIS_CTS_CHANNEL_FEED = 1``
too (commit a9bc44a): its tree step moved 34 tree cells and added 3 copies, and neither feed pass
then needed a buffer at a mouth (typical skew by the placement estimate 98.6 ps, against 90.3 ps
without the feed).

The stop at the first worse round was too early: in r17 the rounds went down and up before their
best. The balance now runs all five rounds and at the end takes back the rounds after the best
measured state (commit a9bc44a).

Second try (commit a9bc44a), revision A from a new tree step, beside revision B's second global
route:

- Revision B: 166.9, 104.7, 86.1, 87.7, 88.0, 88.7 ps; rounds 2 to 4 taken back, so the tree is
  the one measured at 86.1 ps. The repair then ran (``5_grt_summary.rpt``)::

      slow setup wns     -3.0 ps  tns       -3.0 ps  hold wns    10.5 ps  tns      0.0 ps
      fast setup wns    124.0 ps  tns        0.0 ps  hold wns     6.8 ps  tns      0.0 ps

  The worst setup path is the scan output ``u_profile/g_stream[0].cache[8][0]`` to ``scan_out[9]``;
  no register-to-register path misses. The stage took 41 min 13 s at 3.1 GB.
- Revision A stopped in round 4: ``clock balance: no instance clkbal_buf_217``. Its plan removed
  a delay stage of an earlier round and also swapped it to SLVT. The plan no longer swaps a stage
  that it removes (commit bbe5554).

Third try of revision A (commit bbe5554): 166.6, 78.9, 80.3, 77.1, 80.8 and 87.2 ps; round 4 had
removed 3 stages and swapped 26 cells, and a round with removals cannot be taken back, so the
balance would have ended at 87.2 ps against its best 77.1 ps. It was stopped in its repair.
Removal is now off by default (``EIS_BAL_REMOVE``, commit b14fb02).

Revision B's global route was not run again for these two changes: none of its rounds removed a
stage, so neither change alters what it did, and its stage was restamped at commit b14fb02 (the
stage's inputs changed only in those lines).

Fourth try of revision A (commit b14fb02, 34 min 16 s), and beside it the same stage with the
platform's layer RC in the plan (variant ``platrc``, 32 min 27 s); each round's skew in the plan's
own layer RC:

.. list-table::
   :header-rows: 1

   * - Round
     - Fitted layer RC (flow)
     - Platform layer RC (variant)
   * - 0
     - 166.6 ps
     - 144.6 ps
   * - 1
     - 78.9
     - 95.4
   * - 2
     - 80.3
     - 74.2
   * - 3
     - 77.1
     - 75.4
   * - 4
     - 80.8
     - 72.9
   * - 5
     - 70.9 (kept)
     - 68.1 (kept)

Each tree measured after the stage's repair in both layer RCs (tree dumps of ``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - Tree
     - By the fitted RC
     - By the platform RC
   * - balanced on the fitted RC (flow)
     - 69.5 ps
     - 93.1 ps
   * - balanced on the platform RC (variant)
     - 85.6 ps
     - 68.1 ps

Each is best in the estimate it was balanced on, so the choice rests on which estimate the
extraction follows; r17's database favoured the fitted one (4.4 against 6.5 ps of spread), and
the flow's tree went on. The stage's summary::

    slow setup wns     -1.1 ps  tns       -1.4 ps  hold wns    10.8 ps  tns      0.0 ps
    fast setup wns    135.0 ps  tns        0.0 ps  hold wns     3.8 ps  tns      0.0 ps

(worst: ``u_profile/g_stream[0].left_pending`` into the macro ``u_ram_s0_m0``; the variant's
repair ended at -15.6 ps).

Revision B: detailed route and final stage
------------------------------------------

.. image:: img/r18_route_b.png
   :width: 600

Revision B after detailed route and the final stage (GDS of the final stage, signal metals M2
to M7, ``flow/scripts/layout_image.py``).

Detailed route: 50 min 43 s, 35.5 GB at its peak, no violation; final stage 320 s. Clock report
of the final stage's extraction::

    typical clk_core register pins   9839  insertion min  280.3  mean  327.2  max  386.6 ps  skew  106.3 ps
    typical clk_core macro mean minus register mean +16.1 ps
    FAIL typical clk_core register skew 106.3 ps (budget 60 ps at typical, routed)
    PASS typical worst clock-pin slew 38.4 ps at u_correlator/gen_lane[31].lane/sum_out[15]$_DFF_P_/CLK (limit 60 ps at typical)

r16's final stage read 132.0 ps and r17's closing stage 116.9 ps. The balance's estimate of this
tree (86.1 ps in the plan, 88.1 ps after the repair, by the fitted RC) missed the extraction by
-26.5 ps on average per leaf group with 6.4 ps of standard deviation and 45.1 ps from end to end:
the fit from revision A's r17 database did not carry over to revision B's tree. The earliest
groups extracted are stream 0's right row clock under the cells that the balance swapped to
SLVT (300 ps), the latest the register tree's late branches, chains of five to seven BUFx12
(``clkbuf_late_*``, up to 363.5 ps).

The final stage's own report (``6_finish.rpt``, slow corner, before the closing stage)::

    tns max -126.26
    wns max -50.43

The worst path is the scan output ``u_profile/g_stream[0].cache[8][0]`` to ``scan_out[9]``
(-50.4 ps), the worst between registers ``u_profile/corr_swap_q`` into
``u_correlator/cur_entry[6]`` (-29.3 ps), and the worst hold ``u_strip_fetch/fill_data[37]``
into the luma macro ``u_warp/u_luma_s0_l1_g0`` (-23.6 ps), which the closing stage repairs
(r16's final stage: -55.0 ps of setup, and every setup miss of r17's closing stage from
``a_entry``). A separate STA session of the same database at SS (functional constraints with
their 5% derates, the final stage's extraction) gives for the new select registers::

    g_stream[0].a_entry_hot[*]  worst  -0.4 ps  into u_profile/g_stream[0].cache[11][10]
    g_stream[*].a_sum[*]        worst +66.1 ps  into u_profile/g_stream[1].acc_right[16]

and the same -29.3 ps from ``corr_swap_q``.
