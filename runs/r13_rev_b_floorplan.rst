r13: revision B with stream 1's profile pair at the east end, stopped at placement
==================================================================================

Run: ``make place CONFIG=flow/eis_b.mk BUILD=build/eis_b`` with the floorplan of commit cffbfc0 and
a floorplan check that compared the north pins by order and pitch (a change that was not kept,
since the pin-table comparison replaced it), 4 threads, in a build folder of its own, so that r12's databases stayed as they
were. Synthesis 190 s (the same netlist as r12, ``1_2_yosys.v`` is byte for byte identical),
floorplan 116 s, placement 940 s. Then ``make check-floorplan image`` with
``REFERENCE_DB`` set to r11's routed revision A (``6_final.odb``). The clock tree and global route
were not run, because the placement stop rule of the design review (RB-5) fired.

Floorplan
---------

``floorplan_b.tcl`` moved stream 1's pair and its two hold blockages to the east end of the north
edge, then placed the north pins again, in revision A's order and pitch, centred on the rows
between the two pairs. The floorplan came out as proposed::

    [INFO FLW-0936] Revision B profile pairs: stream 1's pair 129.060 um east to x = 213.516 um, 8.006 um of rows east of it, 83.362-212.436 um between the pairs' halos.
    [INFO FLW-0938] Revision B north pins: 121.0-174.8 um.
    [INFO FLW-0940] Grid for 172.0 mW over 53885 um2 (3.19 W/mm2), shortest row 7.99 um: M5 6.48 um, M6 15.12 um, M7 8.64 um, M8 8.64 um, M9 8.64 um.

The 129.060 um are counted from the shared floorplan, which is r12's position plus the 7.992 um of
the old channel between the streams, so the pair moved 121.068 um from where r12 has it.
clk_core's pin is at x = 138.7 um (r12: 256.6 um). The rows east of the pair are as wide as those
of a bank channel, so the M5 pitch stayed at 6.48 um.

Cause of the stop
-----------------

The rule stops the run before the tree if placed setup at the slow corner is below r10's +5.1 ps,
or if the stage A registers do not stand between the two pin channels. Placement ended at
+0.9 ps. Before its repair it had 128 failing endpoints at -90.5 ps (r10's placement: 31 at
-13.2 ps)::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -90.523 |     -950.9 |    -7107.7 |    128 | u_profile/g_stream\[1\].cache\[5\]\[15\]$_DFFE_PP_/D
    final |       1 |      70 |        0 |      0 |     3 |    +0.0% |    0.949 |     -720.0 |        0.0 |      0 | u_profile/g_stream\[0\].cache\[0\]\[12\]$_DFFE_PP_/D

The stage A registers went where the proposal wanted them. 50 of the 51 stand between x = 85.3 and
141.9 um, with ``a_entry`` at x = 119.9 to 125.4 um, y = 124 um. ``a_sum[1]`` is at x = 45.4 um,
inside stream 0's pin channel (35.4 to 49.0 um). The caches moved as well, though. Of stream 0's
836 profile registers, 540 stand east of ``u_ram_s0_m1`` (x = 83.4 to 212.4 um) and 296 in its pin
channel. Of stream 1's, 471 stand west of ``u_ram_s1_m0`` and 365 in its pin channel. Each stream's
logic is split across the back of its inner macro.

The worst path, ``a_entry[2]`` into ``g_stream[0].cache[0][12]``, joins two registers 41 um apart in
x. It runs east through buffers at x = 129.2 and 190.3 um to the shared entry decode (``_23706_``,
AND2x2, fanout 6) at x = 190.6 um, near stream 1's pair. From there it runs back west to stream 0's
select at x = 97.3 um and ends at the cache at x = 84.2 um, about 170 um of wire in x. The placer
pulled the logic that both streams share towards stream 1, and stream 0's cache pays for it. The
other stream's ``a_entry`` path has +21.3 ps. At r10's placement both had more than +65 ps.

Decision
--------

The stop rule fired on setup, so the floorplan is not taken and revision B keeps r12's floorplan.
Commit 2650856 restores ``floorplan_b.tcl``, and the east pair stays in commit cffbfc0 for a later
try. The specification and the integration notes are unchanged, since the north pins do not move.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (slow corner unless marked)
     - r10 placement, r12
     - r13
     - Bound
   * - Stream 1's shift from r12, rows east of the pair
     - 7.992 um (channel), 8.006 um between the streams
     - 121.068 um, 8.006 um
     - 121.068 um, 8.006 um
   * - Shortest row, M5 pitch
     - 7.99 um, 6.48 um
     - 7.99 um, 6.48 um
     - unchanged
   * - North pins, clk_core
     - 238.9 to 292.7 um, 256.6 um
     - 121.0 to 174.8 um, 138.7 um
     - as proposed
   * - Placement, before repair: WNS, failing endpoints, TNS
     - -13.2 ps, 31, -192 ps
     - -90.5 ps, 128, -7,108 ps
     -
   * - Placement, setup (fast)
     - +5.1 ps (+174.8 ps)
     - +0.9 ps (+199.2 ps)
     - at least +5.1 ps, not met
   * - Stage A registers, x
     - 19.0 to 199.2 um, median 178.4 um
     - 45.4 to 141.9 um, median 129.2 um, 50 of 51 between the channels
     - between the pin channels
   * - Worst ``a_entry`` path into stream 0 and stream 1
     - +65.4 and +72.7 ps
     - +0.9 and +21.3 ps
     -
   * - Worst ``a_sum`` path into stream 0 and stream 1
     - +34.8 and +11.5 ps
     - +38.0 and +88.8 ps
     -
   * - Worst read-data path from stream 0 and stream 1
     - +178.2 and +227.2 ps
     - +243.1 and +212.0 ps
     -
   * - Densest 30 um bin, cell area over free area
     - 53%
     - 54%
     - below 50%, not met
   * - HPWL after detailed placement
     - 542,449 um
     - 556,976 um (+2.7%)
     -
   * - Utilization, placed
     - 55.92%
     - 55.87%
     - unchanged
   * - Floorplan check against r11's revision A
     - passes (r12's global-route database)
     - passes
     - passes

The path and bin figures of both columns come from the same read-only OpenROAD queries, on r12's
``3_place.odb`` (r10's placement) and on r13's, with placement parasitics. A bin counts as free
area what lies outside the macros and their halos, and bins more than half covered are left out.

.. figure:: img/r13_b_place.png
   :width: 600

   Run r13, revision B after placement with stream 1's pair at the east end of the north edge
   (profile unit green, correlator orange, motion fit purple, tile sequencer cyan). Compare
   ``img/r10_b_place.png``.

In the picture the correlator rose into the rows between the pairs, as proposed, and fills their
upper middle. The register file, configuration crossing and ring node did not go under the north
pins. They form a strip at about y = 92 to 105 um, below the correlator and stream 0's pair, with
the motion fit and tile sequencer below them in the middle band. The profile logic of each stream
forms a block beside the back of its inner macro. The top 30 um between the pairs are nearly empty
(5% to 24% in the bins), while the bins below them hold 44% to 54%.

Floorplan check
---------------

The reference comparison of that run held the north pins to their order and pitch instead of their x
coordinates, so that the row may move as a whole::

    PASS reference_pins         west 37 south 183 east 69 north 105 as in the reference, north in order and pitch from 121.008 um on the lowered edge

It passes on r13's placed database and on r12's global-route database, and it failed as it must on
r13's placed database with ``scan_in[3]`` and ``scan_in[4]`` swapped (``EIS_CHECK_SWAP_PINS``)::

    FAIL reference_pins         2 pins moved: north pin scan_in[4] at 124.464 um where the reference has scan_in[3], 3.456 um from the first north pin; ...

Rows-only congestion of r12
---------------------------

``congestion_b.tcl`` now reports rows only, with the macros and their halos left out, and the share
of gcells at 95% or more on any layer from M2 to M7. On r12's global-route database it gives the
design review's figures. In r12's floorplan "rows between the pairs" is the channel between the
streams:

.. code-block:: text

    every row                       98694 gcells  13737 at 95% (13.9%)    0 over  M2  63%  M3  52%  M4  43%  M5  38%  M6  45%  M7  44%
    x 2-173 y 68-96 um (r12 row)    14700 gcells   3990 at 95% (27.1%)    0 over  M2  72%  M3  52%  M4  59%  M5  38%  M6  62%  M7  46%
    band under pair s0               6958 gcells   1578 at 95% (22.7%)    0 over  M2  63%  M3  45%  M4  52%  M5  37%  M6  56%  M7  45%
    band under pair s1               7105 gcells   2337 at 95% (32.9%)    0 over  M2  80%  M3  58%  M4  66%  M5  40%  M6  68%  M7  48%
    rows between the pairs           2086 gcells    528 at 95% (25.3%)    0 over  M2  62%  M3  78%  M4  35%  M5  73%  M6  46%  M7  62%
    south middle                    23617 gcells   1591 at 95% ( 6.7%)    0 over  M2  58%  M3  44%  M4  36%  M5  32%  M6  49%  M7  41%

Not done or not checked
-----------------------

- Not reached: the clock tree and global route of the new floorplan, so its register skew, hold
  buffers, port-register spread, clock arrivals in the profile unit, slew misses, setup and hold at
  global route before and after repair, overflow, wire, utilization and rows-only congestion, and
  the congestion picture.
- RB-4 asks for the failing endpoints by unit at the start of the repair after global route. The
  stage writes no database before ``repair_timing``, so only its log line (WNS, TNS and endpoint
  count) is available for that point. A run that reaches global route needs a way to keep them.
- The swapped-pin fault was run by hand and is not in ``make check-floorplan-fault``, which runs
  without a reference database.
- The Makefile's default ``REFERENCE_DB`` is still ``build/eis_a``, and this run set it on the
  command line.
- Not tried: a region or placement constraint that keeps each stream's cache in its pin channel,
  or the shared entry decode between the pairs. The proposal left them out on purpose.
- Not run: detailed route and sign-off.
