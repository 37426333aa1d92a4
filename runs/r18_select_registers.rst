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

Revision A: detailed route and final stage
------------------------------------------

Detailed route: 48 min 48 s, 37.5 GB at its peak, no violation; final stage 370 s. Clock report
of the final stage's extraction::

    typical clk_core register pins   9839  insertion min  294.8  mean  339.2  max  383.4 ps  skew   88.5 ps
    typical clk_core macro mean minus register mean -0.2 ps
    FAIL typical clk_core register skew 88.5 ps (budget 60 ps at typical, routed)
    PASS typical worst clock-pin slew 31.4 ps at u_correlator/in_sad[1]$_DFF_P_/CLK (limit 60 ps at typical)

against 69.5 ps in the fitted estimate after the global route's repair (r17: 67.7 ps at global
route, 78.3 ps at the final stage). Per leaf group, this extraction against the global route's
database read with either layer RC:

.. list-table::
   :header-rows: 1

   * - Layer RC of the estimate
     - Mean difference
     - Standard deviation
     - Range
   * - fitted (the flow's balance)
     - -30.0 ps
     - 5.7 ps
     - 31.3 ps
   * - platform
     - -39.9 ps
     - 5.0 ps
     - 27.5 ps

and revision B's extraction against the fitted estimate: -26.5 ps, 6.4 ps and 45.1 ps. The fit
improved the spread only on the database it was fitted on (r17's revision A); on both of r18's
trees the platform's values follow the extraction as well or better. The earliest extracted
groups are stream 0's left row clock under cells that the balance swapped to SLVT (315.5 ps), the
latest stream 0's cache clock (358.3 ps). The fit stays in the flow until the next rebuild from
global route, so that revision B's routed database stays current for its closing stage; that
rebuild should plan on the platform's values again, or on a fit over several databases.

The final stage's own report (slow corner)::

    tns max -216.04
    wns max -20.67

(worst ``u_profile/g_stream[0].acc_right[13]`` to ``scan_out[9]``, then ``u_profile/a_valid``
into the macro ``u_ram_s0_m0``, -18.6 ps). The STA session at SS on this database gives for the
select registers::

    g_stream[1].a_entry_hot[*]  worst  -4.2 ps  into u_profile/g_stream[1].cache[10][12]
    g_stream[*].a_sum[*]        worst +48.6 ps  into u_profile/g_stream[1].cache[10][12]

The entry's path is now the cache's own read, add and write, without a buffer tree in front.

Revision A: closing stage, views and own checks
-----------------------------------------------

.. image:: img/r18_closing_a.png
   :width: 600

Revision A after the closing stage of this run (GDS, signal metals M2 to M7).

The closing stage took 3,137 s; its first detailed route stopped on DRT-1231
(``u_correlator/gen_lane[2].lane/prev_out[7]`` SE, net12104) and the second, with that net's
wires taken off too, ended with no violation (``eco_summary.rpt``)::

    routed     slow setup wns    -30.4 ps  tns     -225.7 ps  hold wns    -5.1 ps  tns    -18.5 ps
    routed     typ  setup wns     63.7 ps  tns        0.0 ps  hold wns    -0.4 ps  tns     -0.4 ps
    routed     fast setup wns    117.3 ps  tns        0.0 ps  hold wns    -2.9 ps  tns     -8.9 ps
    routed     slew violations 21  capacitance violations 0
    legalized  slow setup wns      2.7 ps  tns        0.0 ps  hold wns     5.5 ps  tns      0.0 ps
    legalized  typ  setup wns     83.5 ps  tns        0.0 ps  hold wns     7.2 ps  tns      0.0 ps
    legalized  fast setup wns    128.8 ps  tns        0.0 ps  hold wns     5.0 ps  tns      0.0 ps
    legalized  slew violations 1  capacitance violations 0
    changed instances 167, rerouted nets 378, detailed route attempts 2

Clock report of its database::

    typical clk_core register pins   9839  insertion min  295.9  mean  339.8  max  383.7 ps  skew   87.8 ps
    typical clk_core macro mean minus register mean -0.5 ps
    FAIL typical clk_core register skew 87.8 ps (budget 60 ps at typical, routed)
    PASS typical worst clock-pin slew 31.4 ps at u_correlator/in_sad[1]$_DFF_P_/CLK (limit 60 ps at typical)

``make clock-report-fault`` failed on the delayed leaf, as it must. Sign-off of the committed
configuration with ``--only slack,electrical`` (4 jobs)::

    PASS  electrical   13 of 13 items passed, 305 s
    FAIL  slack        41 of 42 items passed, 306 s
            fail setup/func/SS: -0.009109 ns (at least 0), u_profile/a_valid$_SDFF_PN0_/QN to u_profile/u_ram_s0_m0/u_ram/wd_in[195]; 1 of 23391 endpoints miss, by 0.009109 ns in all
    figures: period_ns=0.842 setup_slack_ns=-0.009109 hold_slack_ns=0.001845

Setup misses on one endpoint into a profile macro's write data, whose timing view is typical
only; the closing stage's estimate read +2.7 ps there. Hold passes at all corners (worst
+1.8 ps) and no pin is over the slew limit. r17's closing stage on the old netlist had +16.6 ps
of setup and 78.2 ps of skew: on the new netlist revision A is worse on both, and the
whole sign-off run was not made in this run.

The views (``make views views-fault``) passed the views check and caught its three faults; the
LEF abstract and the three timing models are committed in ``views/eis_a``. The pin table was
written again from this database (``make pin-table``; the die is 304.236 um wide, 0.648 um less
than r17's, since the outline follows the netlist's area) and committed as ``flow/pins_a.csv``.
Our floorplan check passed on it (utilization 51.84%, 52.18% with taps and endcaps; SLVT 2.7% of
85,079 cells; pins on their sides; 16 chains), and so did the scan shift simulation through all
16 chains of its netlist::

    SCAN-SHIFT PASS frame pair: 44077 core cycles, 1 pairs and 8192 beats checked
    SCAN-SHIFT PASS: 16 chains, both resets after the shift and the frame pair

Revision B's final stage against the new table: our floorplan check passed every pin
(``reference_pins``: west, south and east as in the table, north in order on the lowered edge)
and the outline, and failed utilization at 58.13% (56% within 2 points; 58.51% with taps and
endcaps; r17's closing stage 57.84%). The scan shift simulation passed through its 16 chains
with both resets and the frame pair. Sign-off of its final stage (a copy of the configuration
with the final stage's database, ``--only slack,electrical,frozen``, 3 jobs)::

    FAIL  frozen       1 of 2 items passed, 160 s
            fail logic: 10451 changes: isp_tready (its cell or an input differs), rst_core_q (its cell or an input differs), scan_out[0] (its cell or an input differs), ...
    FAIL  electrical   7 of 13 items passed, 314 s
            fail slew/func/SS: 6 pins over; worst u_profile/_28806_/A1 0.3463 ns (at most 0.32), u_profile/_28872_/A1 0.346 ns (at most 0.32)
    FAIL  slack        34 of 42 items passed, 315 s
            fail setup/func/SS: -0.029269 ns (at least 0), u_profile/corr_swap_q$_DFF_P_/QN to u_correlator/cur_entry[6]$_DFF_P_/D; 5 of 23391 endpoints miss, by 0.05958 ns in all
            fail output_setup/func/SS: -0.052416 ns (at least 0), u_profile/g_stream[0].cache[8][0]$_SDFFCE_PN0P_/QN to scan_out[9]; 2 of 146 endpoints miss, by 0.07064 ns in all
            fail hold/func/FF: -0.020196 ns (at least 0), u_strip_fetch/fill_data[37]$_DFF_P_/QN to u_warp/u_luma_s0_l1_g0/u_ram/wd_in[37]; 374 of 23384 endpoints miss, by 1.981 ns in all

Only 5 endpoints miss setup between registers now, against 66 at r16's final stage; the
frozen check's changes are the scan order again (the 'tool:' row).

Decisions and what is next
--------------------------

- The select registers stay: the paths that missed are gone on both revisions.
- The channel feed stays on for revision A.
- The fitted clock layer RC did not improve the estimate on r18's trees; the next rebuild from
  global route plans on the platform's values again (or on a fit over several databases). It
  stays in the flow until then, so that revision B's routed database stays current.
- Revision B next: its closing stage (which repairs its hold and slew), views and whole sign-off
  run; then both revisions' whole sign-off runs with ``--record``. Revision A's one setup miss
  into the profile macro, the output path to ``scan_out[9]`` on revision B, and revision B's
  utilization 0.13 points over our check's band are open.
- The skew: a balance on the extraction in the closing stage, and less insertion delay.
