r17: clock balance at global route; revision B's closing stage
================================================================

Runs, at commit a636faa and after:

- A scratch session on r11's global route of revision A (``5_1_grt.odb``), ``make run`` of the
  flow with a script that loads the database and sources ``flow/scripts/grt_balance.tcl`` with
  the repair switched off, to try the balance (three tries, 4 threads, about 10 minutes each).
- Revision A: the tree step again (its inputs had changed since r11), then ``make grt`` with the
  balance on (commit 98190b7, 8 threads), then ``make eco layout-image views views-fault``
  (detailed route, final stage, closing stage, views), the clock report of the final stage and of
  the closing stage, and the whole sign-off run of ``signoff/eis_a.toml`` (6 jobs, ``--record``)
  with the new timing models copied into ``views/eis_a``, beside revision B's.
- Revision B: on r16's routed database, ``make eco layout-image views views-fault`` with the flow
  of commit 97785f5 (8 threads), the clock report of its result, and sign-off of the committed
  ``signoff/eis_b.toml`` with ``--only slack,electrical,clocks`` (3 jobs), ``--only frozen``, and
  then whole (6 jobs, beside revision A's), once without ``--record`` and once with it.
  The same scratch session of the balance on r16's global route of revision B.

The balance at global route
---------------------------

The tree step balances on placement parasitics, which read the clock wires 25 to 35 ps low on
both revisions (r16), and the global route read the routed skew within about 5 ps. So the tree is
now balanced after global route, on the global route's parasitics, at the typical corner where the
budget holds, and before the global route's repair (``EIS_GRT_BALANCE = 1``; the stock step's
repair is skipped with ``SKIP_INCREMENTAL_REPAIR`` and run by the balance script after it).

Each round writes the database, and an openroad session of its own with the typical corner alone
(``flow/scripts/grt_balance_plan.tcl``) groups the clock pins by the cell that drives them, takes
as target the group mean that 98% of the groups lie under, and writes a plan: a chain of BUFx2
in front of the highest tree cell whose groups all need delay, as many stages as the least of
their needs (rounded down from 0.7 of a stage); SLVT for each LVT cell above a late group that
serves at most 4% of the groups; and the removal of an earlier stage whose groups all lie more
than 0.6 of a stage late. The flow's session makes the edits, legalizes, and routes the new nets
incrementally. The stage delay is the median that the earlier rounds' buffers measure (19.4 ps
at typical; the first round guesses 14 ps).

Tries on r11's global route of revision A (register skew at typical, global route, no repair):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Try
     - Result
   * - delays and SLVT swaps, three rounds, stage taken as 14 ps
     - 113.6 to 63.7 ps; group means 328.5 to 346.0 ps; the target crept from 329.9 to 343.3 ps
       because the stages were longer than taken
   * - the same with the measured stage and removals, five rounds
     - 113.6, 105.2, 87.0, 65.8, 64.9, 63.4 ps; 781 buffers; group means 323.1 to 341.0 ps
       (committed)
   * - leaf drivers also sized down or up by the rest (taken as 3 ps a size), eight rounds
     - 113.6 ... 68.1, 69.6, 67.2, 70.1, 67.1, 66.0 ps; 1,455 buffers; it oscillated, so it is
       off (``EIS_BAL_RESIZE``, default 0)

The rest is the 5% derate on each side of the insertion delay (about 34 ps at 335 ps) and the
spread inside the groups, plus up to 0.7 of a stage between the groups that the rounding leaves.

In the flow, the first real run stopped in the repair after the balance::

    [ERROR EST-0104] inconsistent parasitics state

The balance's edits leave the parasitics estimator with invalid nets that an estimate from the
global route alone does not clear. A scratch session with one swap and one inserted buffer
repeated it: with an estimate from placement before the one from the global route,
repair_design ran; without it, the session aborted in the timer (``sta::dbNetwork::vertexId``
from ``ArrivalVisitor::enqueueRefPinInputDelays``). The repair now starts with both estimates
(commit 98190b7).

Revision B: the scratch session on r16's global route (which already holds that stage's repair)
took the register skew at typical from 151.9 to 65.6 ps in five rounds (group means 338.7 to
356.5 ps), with 538 buffers. Revision B was not rebuilt with it in this run.

Revision A with the balance
---------------------------

.. image:: img/r17_closing_a.png
   :width: 600

Revision A after the closing stage of this run (GDS, signal metals M2 to M7).

The tree step ran again from r09's placement because its scripts had changed since r11 (the
pin-channel code of r16, off in revision A): 914 s, the same placement estimate as r11 (81.1 ps
at typical) and the same 3,910 hold buffers, though the database's checksum differs from r11's.

Global route with the balance took 2,334 s. The balance's rounds (``5_grt_balance.rpt``)::

    round 0: register skew 115.5 ps at typical (global route); 964 groups, mean 287.9 to 358.9 ps, target 331.8 ps; step 14.0 ps; plan: 196 delay points, 222 buffers, 0 removed, 13 swaps to SLVT, 0 leaf drivers resized
    round 3: register skew 64.3 ps at typical (global route); 964 groups, mean 322.7 to 341.0 ps, target 339.3 ps; step 19.5 ps; plan: 36 delay points, 36 buffers, 0 removed, 0 swaps to SLVT, 0 leaf drivers resized
    round 5: register skew 69.8 ps at typical (global route); 964 groups, mean 325.4 to 349.7 ps, target 340.4 ps; step 19.4 ps; plan: 23 delay points, 23 buffers, 0 removed, 13 swaps to SLVT, 0 leaf drivers resized

718 delay buffers and 13 SLVT swaps went in; the last two rounds made it worse again (64.3 to
69.8 ps), so the rounds do not converge below about 65 ps. The repair after it inserted 193
buffers for slew, resized 440 cells (380 of them to another Vt) and 10 buffers for setup, and
173 hold buffers (r11: hundreds of iterations at -30.9 ps on a scan input). The stage's summary::

    slow setup wns     10.9 ps  tns        0.0 ps  hold wns     4.7 ps  tns      0.0 ps
    fast setup wns    161.2 ps  tns        0.0 ps  hold wns     0.9 ps  tns      0.0 ps

and the clock report of its database with the global route's parasitics::

    typical clk_core register pins   9809  insertion min  302.8  mean  333.7  max  370.6 ps  skew   67.7 ps

Detailed route: 65 minutes, 37.1 GB at its peak, no violation. Final stage: 603 s. Clock report
of the final stage (its extraction)::

    typical clk_core register pins   9809  insertion min  255.8  mean  289.5  max  334.1 ps  skew   78.3 ps
    FAIL typical clk_core register skew 78.3 ps (budget 60 ps at typical, routed)

The extraction reads the registers' insertion 44 ps lower than the global route, and not evenly:
per leaf group the difference is -44.0 ps on average with a standard deviation of 6.5 ps, from
-53.1 ps (the register tree's leaves in the south-east, clkbuf_leaf_285 to 338) to -24.6 ps
(leaves of the register tree and of stream 0's left row clock in the west). That spread, not the
balance's rounding, is what separates the 67.7 ps at global route from the 78.3 ps routed. r16
found the two within 1 ps for the whole skew of r11's tree, which hid it. A balance on the
global route's parasitics cannot go below it; calibrating the layers' resistance and capacitance
of the estimate against the extraction, or balancing on the extraction, is what is left.

The closing stage took 3,032 s (one detailed route, 32.5 minutes, 36.5 GB peak, no violation)::

    routed     slow setup wns    -28.3 ps  tns      -45.3 ps  hold wns    -7.6 ps  tns    -24.7 ps
    routed     fast setup wns    149.7 ps  tns        0.0 ps  hold wns   -12.1 ps  tns   -263.0 ps
    routed     slew violations 39  capacitance violations 0
    legalized  slow setup wns     15.9 ps  tns        0.0 ps  hold wns     7.1 ps  tns      0.0 ps
    legalized  fast setup wns    150.7 ps  tns        0.0 ps  hold wns     5.1 ps  tns      0.0 ps
    legalized  slew violations 0  capacitance violations 0
    changed instances 193, rerouted nets 390, detailed route attempts 1

Clock report of the closing stage's database::

    typical clk_core register pins   9809  insertion min  256.0  mean  289.7  max  334.2 ps  skew   78.2 ps
    typical clk_core macro mean minus register mean +4.6 ps
    FAIL typical clk_core register skew 78.2 ps (budget 60 ps at typical, routed)
    PASS typical worst clock-pin slew 23.0 ps at u_correlator/gen_lane[21].lane/sum_out[24]$_DFF_P_/CLK (limit 60 ps at typical)

against r14's 112.7 ps (insertion 227.7 to 340.4 ps, mean 264.6 ps): the skew fell by 34.5 ps
and the mean insertion rose by 25 ps. The views check passed and caught its three faults; the
LEF abstract is byte-identical to r14's, the timing models changed.

The whole sign-off run (39 min 47 s at 6 jobs, beside revision B's) ended::

    PASS  slack        42 of 42 items passed, 265 s
    PASS  electrical   13 of 13 items passed, 259 s
    PASS  clocks       16 of 16 items passed, 962 s
    PASS  ir           2 of 2 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1703 s
    OPEN  faults       6 of 7 items passed, 676 s
            error clock_leaf_delayed: the command fails without the fault: PASS typical worst clock-pin slew 23.0 ps at u_correlator/gen_lane[21].lane/sum_out[24]$_DFF_P_/CLK (limit 60 ps at typical); ...
    SIGNOFF OPEN eis_a (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, levels, record

Setup +16.6 ps at SS (u_warp/s4_code[9] into parked_samples[68]; r14 +18.1 ps), hold +5.6, +7.0
and +3.9 ps at SS, TT and FF (r14: +13.2, +9.4, +4.9), no slew miss, IR 1.26% VDD and 1.08% VSS
at 161.2 mW (r14: 160.6 mW), port registers 22.0 ps from the mean arrival at SS (limit 42.1 ps),
85,215 placed cells, 51.96% utilization by sign-off's count. Every other check passed (LVS, rtl,
gatesim, equiv, bench, coverage, mutants 29 of 30, crossings, macros, routing and the rest), and
``--record`` wrote revision A's row of ``runs/signoff.csv``. The only open item is the skew
fault, whose clean copy fails our clock report. The floorplan check of the closing stage's
database passed (utilization 51.62%, 51.96% with taps and endcaps; SLVT 1.6% of 85,215 cells;
every pin as in ``flow/pins_a.csv``; 16 chains), and so did the scan shift simulation through
all 16 chains of its netlist::

    SCAN-SHIFT PASS frame pair: 44077 core cycles, 1 pairs and 8192 beats checked
    SCAN-SHIFT PASS: 16 chains, both resets after the shift and the frame pair

Decision: the balance stays on. Revision A's figures in the README are this run's, its timing
models are committed in ``views/eis_a``, and the skew stays open (``clock_skew_a``) with 78.2 ps
as the fourth attempt's figure.

Revision B: the closing stage on r16's database
-----------------------------------------------

.. image:: img/r17_closing_b.png
   :width: 600

Revision B after the closing stage (GDS, signal metals M2 to M7, ``flow/scripts/layout_image.py``).

The closing stage took 107 minutes (6,401 s). Its repair, with r16's extraction at three corners
(``eco_summary.rpt``)::

    routed     slow setup wns    -55.0 ps  tns     -634.4 ps  hold wns    -9.9 ps  tns     -9.9 ps
    routed     fast setup wns    113.8 ps  tns        0.0 ps  hold wns   -11.3 ps  tns   -475.5 ps
    routed     slew violations 37  capacitance violations 0
    legalized  slow setup wns    -15.9 ps  tns      -15.9 ps  hold wns     5.3 ps  tns      0.0 ps
    legalized  fast setup wns    113.0 ps  tns        0.0 ps  hold wns     5.0 ps  tns      0.0 ps
    legalized  slew violations 38  capacitance violations 0
    changed instances 360, rerouted nets 806, detailed route attempts 2

The first detailed route stopped after 19 minutes on a pin that the repair had not touched::

    [ERROR DRT-1231] Pin u_config_cdc/cfg_pending\[89\]$_SDFF_PN1_/SE does not have access point
    [WARNING FLW-0940] route attempt 1 stopped on DRT-1231, rerouting net12250 as well

The second, in a session of its own with that net's wires taken off too, ended with no violation
after 43 minutes at a peak of 34.9 GB. This is the first real use of the retry (r16 saw it only
with a stand-in). The views check passed and caught its three faults.

Clock report of the closing stage's database (typical)::

    typical clk_core register pins   9809  insertion min  236.4  mean  299.2  max  353.3 ps  skew  116.9 ps
    typical clk_core macro mean minus register mean +1.6 ps
    PASS typical worst clock-pin slew 28.5 ps at u_correlator/gen_lane[21].lane/sum_out[31]$_DFF_P_/CLK (limit 60 ps at typical)

Sign-off of the committed configuration, three checks::

    OPEN  electrical   11 of 13 items passed, 312 s
            fail slew/func/FF: 13 pins over; worst u_profile/_25657_/A 0.3262 ns (at most 0.32), u_profile/_25561_/A 0.3262 ns (at most 0.32)
    OPEN  slack        40 of 42 items passed, 313 s
            fail setup/func/SS: -0.030336 ns (at least 0), u_profile/a_entry[1]$_DFFE_PP_/QN to u_profile/g_stream[0].cache[0][17]$_DFFE_PP_/D; 31 of 23331 endpoints miss, by 0.4729 ns in all
            fail output_setup/func/SS: -0.00586 ns (at least 0), u_profile/a_sum[0]$_DFFE_PP_/QN to scan_out[9]; 1 of 146 endpoints miss, by 0.00586 ns in all
    PASS  clocks       16 of 16 items passed, 980 s

Hold passes at all three corners (r16's final stage: -11.3 ps at FF), setup went from -55.0 ps
(66 endpoints) to -30.3 ps (31), and the slew misses from 37 pins at SS up to 384 ps to 13 pins at
FF up to 326.2 ps. The worst setup path is again the select fan-out: ``a_entry[1]``, clocked at
395.7 ps at SS from the register tree, drives the cache of stream 0, clocked at 356.6 ps, through
a BUFx6f, a BUFx16f, a BUFx12f with 31 fF (106 ps) and a BUFx8 clone with 11 loads (83 ps), so
250 ps of the 735 ps of data path are the select's distribution and 39 ps go to the skew. This
is finding 2 of the review (high-fanout selects), which this run did not address.

The frozen check again counted 10,407 changes of logic (the scan order), as in r15 and r16::

    OPEN  frozen       1 of 2 items passed, 189 s
            fail logic: 10407 changes: isp_tready (its cell or an input differs), rst_core_q (its cell or an input differs), scan_out[0] (its cell or an input differs), ...

The views of this database are committed in ``views/eis_b`` and named in ``signoff/eis_b.toml``
under ``[[rebuilt]]``. They come from the flow of commit 97785f5; the flow now balances the tree at
global route, so a rebuild of revision B from its global route will replace them.

The whole sign-off run of the committed configuration (commit cca8919, 6 jobs) ended::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  ir           2 of 2 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1529 s
    ERROR faults       6 of 7 items passed, 642 s
            error clock_leaf_delayed: the command fails without the fault: PASS typical worst clock-pin slew 32.3 ps at u_correlator/gen_lane[21].lane/sum_out[31]$_DFF_P_/CLK (limit 60 ps at typical); ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eis_b: run once with --record, and commit it
    SIGNOFF FAIL eis_b (not signed off): 27 passed; failed: faults, record; open: frozen, slack, electrical; not applicable: antenna, levels

IR 1.64% VDD and 1.57% VSS at 162.7 mW, hold +4.2, +5.7 and +3.4 ps at SS, TT and FF, and rtl,
gatesim, bench, coverage, mutants, crossings, clocks, macros and routing pass. The skew fault
had no pending row for revision B, as it has for revision A; the row is added
(``eis_b:faults:clock_leaf_delayed``). The record error is the missing ``--record``; the run
with it is below. Our floorplan check passed on this database (utilization 57.84%, 58.23% with
taps and endcaps; SLVT 2.2% of 84,370 cells; west, south and east pins as in
``flow/pins_a.csv``, north in order on the lowered edge; 16 chains), and so did the scan shift
simulation through all 16 chains (``SCAN-SHIFT PASS: 16 chains, both resets after the shift and
the frame pair``).

The run with ``--record`` (6 jobs, in a checkout at commit cca8919, before the new pending row)
gave the same figures and wrote revision B's rows of ``runs/signoff.csv``, which are committed::

    SIGNOFF FAIL eis_b (not signed off): 27 passed; failed: faults; open: frozen, slack, electrical; not applicable: antenna, levels, record

Its faults item fails on the same skew fault, which the new pending row now lists as open.
