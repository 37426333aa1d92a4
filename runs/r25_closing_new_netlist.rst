r25: the new netlist's closing stage, trim and sign-off of revision A, and B's closing stage
============================================================================================

Runs:

- Revision A, on r24's final stage (the netlist of the RTL of commit 07b900e, flow of commit
  7a61235): ``make trim`` on 8 threads, that is the closing stage (``eco``), the clock leaf stage
  and the trim. The trim ran three times: with the committed settings, once more as a trial with
  RVT and slow launch registers allowed (below), and again with the committed settings, which gave
  the first run's database again.
- Revision A's own checks on the trimmed database: ``make layout-image views views-fault``,
  ``make clock-report clock-report-fault``, ``make pin-table-compare pin-table-fault``, the
  floorplan check and the scan shift simulation on the trimmed database (the steps of
  ``make signoff`` for revision A), then ``signoff run signoff/eis_a.toml --record -j 6``.
- Revision B: ``make eco`` on 8 threads from r24's final stage, one detailed route at a time with
  revision A's.
- Read-only OpenROAD queries of revision A's trimmed database (register clock arrivals at
  typical with its extraction).

The build folder of r24 was still there, so both revisions started from their final stage.

Revision A's closing stage
--------------------------

``make eco`` took 6,415 s. Its clock balance is off in revision A's settings, so its first step
only copied the database. Round 1 on the final stage's extraction, from its own summary
(``eco_summary.rpt``)::

    routed     slow setup wns    -27.8 ps  tns     -193.9 ps  hold wns    -8.7 ps  tns    -32.0 ps
    routed     typ  setup wns     78.2 ps  tns        0.0 ps  hold wns   -10.6 ps  tns    -52.7 ps
    routed     fast setup wns    115.6 ps  tns        0.0 ps  hold wns    -8.8 ps  tns   -102.3 ps
    routed     slew violations 1  capacitance violations 0
    legalized  slow setup wns     15.5 ps  tns        0.0 ps  hold wns     5.1 ps  tns      0.0 ps
    legalized  typ  setup wns     78.4 ps  tns        0.0 ps  hold wns     5.3 ps  tns      0.0 ps
    legalized  fast setup wns    113.8 ps  tns        0.0 ps  hold wns     5.0 ps  tns      0.0 ps
    changed instances 428, rerouted nets 889, detailed route attempts 2
    port registers of clk_core at slow: 292, from -56.4 to +22.3 ps of their mean, tolerance 30.0 ps

294 hold buffers went in, and 35 port registers got a clock buffer of their own (the scan chain
tail ``u_profile/g_stream[0].left_row[9][13]`` two, at -56.4 and then -39.7 ps). The first
detailed route stopped on DRT-1231 at the scan enable of an untouched flop
(``g_stream[0].cache[6][7]``) and the second, with that net rerouted too, ended with no
violation (33 min 30 s, peak 36.9 GB). Round 2 on the new extraction::

    routed     slow setup wns     -6.2 ps  tns      -10.4 ps  hold wns     4.2 ps  tns      0.0 ps
    routed     fast setup wns    157.0 ps  tns        0.0 ps  hold wns     3.8 ps  tns      0.0 ps
    legalized  slow setup wns     18.2 ps  tns        0.0 ps  hold wns     5.3 ps  tns      0.0 ps
    changed instances 44, rerouted nets 88, detailed route attempts 1

Its detailed route ended with no violation (32 min 43 s, peak 36.9 GB). The final report on the
closing stage's extraction (one corner loaded): worst slack +18.2 ps, no slew, capacitance or
fanout violator. The clock leaf stage found no register on a branch clock net
(``clock leaf: 0 registers on branch nets``) and took the closing stage's results as they are.

Revision A's clock trim
-----------------------

The trim (731 s) from its summary (``clock_trim_summary.rpt``)::

    routed     register skew at typical 102.2 ps (early 273.1, late 375.2 ps), goal 50.0 ps
    trimmed    register skew at typical 68.3 ps (early 287.0, late 355.3 ps), 49 cells swapped
    repaired   setup 9.4 ps, hold 2.4 ps (slow and fast corners), 12 swaps added
    FF func  hold  worst slack 2.4 ps (margin 1 ps) after 61 swaps
    SS func  setup worst slack 9.4 ps (margin 5 ps) after 61 swaps
    SS func  port  292 registers from -13.7 to +26.4 ps of their mean (limit 42.1 ps)
    TT func  skew  register skew of clk_core 68.3 ps (budget 60 ps)
    checks PASS: 61 of 61 swaps applied

The balance stopped because no swap between SLVT and LVT on the clock paths of the latest register
(the scan chain tail ``u_profile/g_stream[0].left_row[9][13]``, behind its two port buffers) or
of the earliest (``u_correlator/gen_lane[11].lane/sum_out[9]``) lowered the skew. r21's trim on
the netlist before took 88.3 ps to 58.9 ps; this tree starts 14 ps worse, from stream 0's cache
clock subtree (r24).

The late arrivals at typical on the first trim's database with its extraction (the third run gave
the same summary; a read-only query of every clock pin that all_registers gives, the 20 SRAM clock
pins among them, in 5 ps bins; the figures are late arrivals with the 5% derate, so they do not
equal the clock report's early-to-late skew)::

    325-330 ps     5   stream 0 row leaves (left_gclk leaves 11 and 21, right_gclk leaf 11)
    330-335 ps   297   correlator lanes 11 and 12 (lane_clk leaves 130, 132, 133) among them
    335-340 ps  2112
    340-345 ps  3846
    345-350 ps  2406
    350-355 ps  1184   stream 1 right row leaves (right_gclk leaves 2, 4, 24, 25) at the top
    355-360 ps     8   the chain tail (355.3 ps), six stream 1 right row registers, an SRAM (358.9)
    365-370 ps     1   the SRAM u_profile/u_ram_s0_m0 (369.5 ps)

So the registers' own late arrivals spread over 26.7 ps (328.6 to 355.3 ps). The clock report's
skew is the latest late arrival less the earliest early arrival, so the 5% derates add about
41.6 ps to that spread at this insertion. The skew has to lose about 8 ps between two ends where
hundreds of registers lie within a few ps of each other.

Trial, not kept: the trim with RVT as a third flavour and slow launch registers allowed, as
revision B's settings give them (the Makefile's defaults for revision A, in the working checkout;
revision A's settings file is an input of every revision B stage, so it was not edited). The
balance put RVT on the root buffer ``clkbuf_0_clk_core`` early (swap 3) and stopped after 20
swaps at 70.5 ps (early 296.3, late 366.7 ps; 735 registers within 4 ps of the earliest), worse
than without RVT. The Makefile's defaults went back to SLVT and LVT, and the trim ran again with
them and gave 68.3 ps as before. What stayed from the trial is that the trim's flavours and its
slow-launch setting are now part of its stage's hash (the Makefile passes them as the stage's
settings), so a change of either reruns the trim.

Revision A's own checks
-----------------------

On the trimmed database:

- ``make layout-image views views-fault``: the views took 140 s, and the views check passed
  (``lef_pins 396 pins``, ``corner_order 146 outputs, FF 157.8 to 482.1 ps, TT 200.5 to 575.1
  ps, SS 275.1 to 737.6 ps``) and failed on all three of its faults. The new views are in
  views/eis_a.
- ``make clock-report``: fails on the skew alone::

      typical clk_core register pins   9839  insertion min  287.0  mean  321.5  max  355.3 ps  skew   68.3 ps
      typical clk_core macro    pins     20  insertion min  293.6  mean  324.0  max  369.5 ps  skew   75.8 ps
      typical clk_core macro mean minus register mean +2.5 ps
      FAIL typical clk_core register skew 68.3 ps (budget 60 ps at typical, routed)
      PASS typical worst clock-pin slew 56.2 ps
      slow    clk_core register pins   9839  insertion min  364.8  mean  424.1  max  479.3 ps  skew  114.5 ps
      PASS slow    worst clock-pin slew 61.8 ps (limit 60 ps at typical)

  ``make clock-report-fault`` did not run (make stopped at the failing report), and its clean
  copy would fail the same way, so the skew fault cannot be judged on this tree.
- ``make pin-table-compare`` first failed on the header line alone: the committed table named
  revision A's placed database (r24), and the comparison reads the trimmed one. Every pin box was
  equal. The table was written again from the trimmed database (commit 305752a), and then
  ``make pin-table-compare pin-table-fault`` passed (the moved pin shows as
  ``< isp_tdata[0],west,M4,0.000,87.936,0.192,87.960``).
- The floorplan check on the trimmed database passed: utilization 49.98% (netlist cells
  10,414.5 um2 and macros 19,679.1 um2 over the core), SLVT 3.0% of 84,494 cells, pin sides
  west 37, south 183, east 69, north 105, signals on M2 to M7, 16 chains.
- The scan shift simulation on the trimmed netlist passed: all 16 chains, both resets after the
  shift and a frame pair (build 179 s, run 114 s).

Revision A's sign-off run
-------------------------

``signoff run signoff/eis_a.toml --record -j 6`` on the trimmed database, with the new views in
views/eis_a (about 47 minutes)::

    PASS  rebuilt      4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    ERROR faults       6 of 7 items passed
            error clock_leaf_delayed: the command fails without the fault
    SIGNOFF FAIL eis_a (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Figures: setup slack +9.4 ps, hold slack +2.4 ps, power 161.76 mW, die 62,398 um2, 76,544
synthesized cells. The rtl, equiv and gatesim checks accept the clock gate copies. The one
failure is the skew fault's clean copy: the clock report fails on the 68.3 ps skew without the
fault, so the fault cannot be judged. Revision A is not signed off on the new netlist.

Revision B's closing stage
--------------------------

``make eco`` started while revision A's trim ran; its detailed routes took the lock between
revision A's. Round 1 from its summary::

    routed     slow setup wns    -21.6 ps  tns      -56.9 ps  hold wns    -7.6 ps  tns    -15.2 ps
    routed     fast setup wns    117.5 ps  tns        0.0 ps  hold wns   -12.1 ps  tns   -242.1 ps
    legalized  slow setup wns     15.5 ps  tns        0.0 ps  hold wns     5.2 ps  tns      0.0 ps
    legalized  typ  setup wns     82.7 ps  tns        0.0 ps  hold wns     7.0 ps  tns      0.0 ps
    legalized  fast setup wns    118.0 ps  tns        0.0 ps  hold wns     5.1 ps  tns      0.0 ps
    legalized  slew violations 1  capacitance violations 0
    changed instances 276, rerouted nets 562, detailed route attempts 1

Round 2 changed 9 instances and rerouted 19 nets (slow setup +15.4 ps, hold +5.1 ps before the
reroute). The stage took 5,129 s. Its final report on the closing stage's extraction: worst slack
+15.2 ps, and one slew violator that neither round mended::

    u_profile/wire17590/A                 288.00  431.87 -143.87 (VIOLATED)

(433.0 ps against the 320 ps limit in the closing stage's own electrical report). The pin is the
input of a BUFx12f repeater at (133.9, 175.0) um, driven by the BUFx16f repeater
``u_profile/wire17591`` at (173.9, 122.9) um, about 92 um away by Manhattan distance. The closing
stage's slew round only sizes drivers up, and the driver is already the largest, so the net needs
a buffer of its own; that is not written yet. The pin is over sign-off's 320 ps slew limit.

The clock leaf plan, run read-only on revision B's closing-stage database, finds one register on a
branch net (``u_config_cdc/held_cfg[199]``, 4.8 um from its leaf driver), so revision B's leaf
stage will reroute two nets.

What was not run
----------------

- Revision B's clock leaf stage, trim, views, own checks and whole sign-off run on the new netlist,
  and the retry of its frozen tool row: the session had no room left for another detailed route
  after revision A's sign-off run.
- ``make clock-report-fault`` of revision A (its clean copy fails on the skew).
- ``make signoff`` from a clean checkout and the release run.
