r15: revision B routed, its closing stage, and the clock balance by threshold voltage
======================================================================================

Runs: one clone with r12's revision B databases through global route (synthesis to global route
found their inputs unchanged after their stamps were written again by hand, since only the closing
stage's settings in revision A's file had changed). Then, at commit a2a99c8 and later, 8 threads:
``make eco layout-image views views-fault CONFIG=flow/eis_b.mk BUILD=build/eis_b``. Beside it, on
revision A's r11 database, the new clock balance of the closing stage alone, and a probe of the
closing stage up to its detailed route (4 threads, flow variant vtprobe, stopped there).

Revision B's detailed route
---------------------------

.. image:: img/r15_route_b.png
   :width: 600

Revision B after detailed routing (final stage's GDS, signal metals M2 to M7, written by
``flow/scripts/layout_image.py``).

Detailed routing of revision B took 65 minutes (70 for the stage) at a peak of 35.3 GB and ended
with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:49:09, elapsed time = 01:04:56, memory = 31535.89 (MB), peak = 35271.20 (MB)

The final stage reported 58% utilization (31,443 um2 of cells) and -63.9 ps of setup. Read at the
three corners with its extraction, the closing stage found::

    routed     slow setup wns    -62.0 ps  tns    -7683.7 ps  hold wns    12.7 ps  tns      0.0 ps
    routed     typ  setup wns     43.7 ps  tns        0.0 ps  hold wns    -1.1 ps  tns     -1.5 ps
    routed     fast setup wns     78.5 ps  tns        0.0 ps  hold wns   -24.0 ps  tns  -1181.9 ps
    routed     slew violations 28  capacitance violations 0

Cause: stream 1's profile clocks
--------------------------------

The register skew of clk_core at the typical corner was 299.8 ps on the extraction (early 237.4,
late 537.1 ps), against 88.6 ps by the tree step's placement estimate. The late end is stream 1's
right row clock of the profile unit. Its level-1 net (``clknet_1_0__leaf_u_profile/g_stream[1].right_gclk``)
drives 11 leaf buffers spread over 72 x 26 um, three of them 40 um west of the rest. Routed through
the crowded profile area it is about 320 um long (M4 98 um, M5 169 um, M6 48 um, 123 vias; 57 fF),
and its far leaf buffer's input comes 166.5 ps after the driver's output, where the placement
estimate gave 13.5 ps::

    clkbuf_1_0__f_u_profile/g_stream[1].right_gclk/Y     extraction 258.6 ps   placement 272.2 ps
    clkbuf_leaf_22_u_profile/g_stream[1].right_gclk/A    extraction 425.1 ps   placement 285.7 ps
    u_profile/g_stream[1].right_row[3][12]$_SDFFCE_PP0P_/CLK  extraction 537.1 ps   placement 325.8 ps

The same nets carry the slew misses: the leaf buffers' inputs of that net reach 499 to 501 ps at the
slow corner, and two of stream 0's left row clock 450 to 457 ps, against 320 ps. The data pins
over the limit (up to 427 ps) are in the profile unit too. repair_design does not touch clock nets,
so the closing stage cannot mend these, and the balance below cannot make the 537 ps branch
earlier by enough. This is the crowd under the profile row that the review of r12 named; a
floorplan or a tree that keeps stream 1's row clocks short is the fix, and needs a rebuild.

Clock balance by threshold voltage
----------------------------------

The balance of r14 (buffers added and bypassed on the extracted tree) broke the skew that the
repairs before routing had used. The closing stage now balances by threshold voltage instead
(``EIS_ECO_CLOCK_BALANCE = vt``, ``flow/scripts/eco_clock_vt.tcl``): each round takes the
latest register at the typical corner, tries every LVT cell of its clock path as SLVT on the same
extraction, and keeps the one swap that lowers the register skew most (or brings that register in
without lowering the earliest). A swap changes no footprint and no wire, so nothing is rerouted
and the figure is the extraction's own. It can only make cells faster, so it pulls in the late
side; the early side stays where the tree put it.

.. list-table:: Balance by threshold voltage, typical corner, on the routed extraction
   :header-rows: 1

   * - Database
     - Skew before
     - Skew after
     - Cells swapped
     - Where it stopped
   * - revision A, r11
     - 112.8 ps (227.6 to 340.4 ps)
     - 84.5 ps (225.0 to 309.5 ps)
     - 20
     - stream 1's profile cache clock, whose remaining LVT cells also clock the earliest registers
   * - revision B, r15
     - 299.8 ps (237.4 to 537.1 ps)
     - 260.2 ps (229.8 to 490.0 ps)
     - 10
     - stream 1's right row clock (the long net above)

On revision A the swaps moved setup at the slow corner from -30.8 to -35.1 ps (TNS -72.2 to
-333.1 ps) and hold at the fast corner from -11.7 to -8.1 ps, before any repair. The probe of the
whole closing stage on revision A then repaired to +2.8 ps of setup at the slow corner and +5.0 ps
of hold at the fast corner after legalization (r14 without the balance: +17.5 and +5.0 ps), and
was stopped at its detailed route, which could not share the machine with revision B's. Run
again later as the whole closing stage (``make eco`` at commit 4416d09, 8 threads), it reached
the same legalized figures (typical: +112.6 ps setup, +10.6 ps hold), and its detailed route
ended its first iteration with 794 violations after 23 minutes. It had not finished when the
session had to end, and was stopped, so revision A has no routed result with the balance yet.

Revision B's closing stage
--------------------------

The repair took revision B to::

    legalized  slow setup wns    -16.3 ps  tns     -349.1 ps  hold wns    11.5 ps  tns      0.0 ps
    legalized  typ  setup wns     62.8 ps  tns        0.0 ps  hold wns     7.4 ps  tns      0.0 ps
    legalized  fast setup wns     90.5 ps  tns        0.0 ps  hold wns     4.0 ps  tns      0.0 ps
    legalized  slew violations 28  capacitance violations 0

Its first detailed route stopped 45 minutes in, in the third iteration, on a pin that the repair
had not touched::

    [ERROR DRT-1231] Pin u_profile/g_stream\[1\].left_row\[0\]\[1\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 106 detailed route stopped on DRT-1231 without a pin that this stage can read

The retry looked the pin up with the escapes taken out, while the database keeps them in its
names, so it found no net and stopped. It now looks the name up as printed first (commit
4416d09), and the stage was run again.

The second run repaired to the same figures and stopped on the same pin, again in the third
iteration, 40 minutes into its detailed route. The retry then took the wires off that pin's net
(net12144, a scan-enable branch of 47 pins driven by a BUFx6f) and routed again. Its first
iteration ended with 17,508 violations, against 4,947 in the first attempt and 17,283 in the
first route of the whole block, so it would have needed about another hour. It was stopped after
35 minutes, so that revision B's sign-off run could have the machine. Revision B has no
closing-stage database, no views and no layout picture from the closing stage yet.

Sign-off of revision B's final stage
------------------------------------

Without a closing-stage database, revision B's final-stage database was signed off instead:
``signoff run`` with a copy of ``signoff/eis_b.toml`` whose [files] name ``base/6_final.odb`` and
``base/6_final.gds`` (not committed), 8 jobs, 40 minutes. Verdict: SIGNOFF FAIL, 25 checks passed. LVS, DRC (3 of 3), routing, grid, IR,
macros, equiv against revision A's synthesized netlist, rtl, gatesim, crossings, sdc,
constraints and goals pass. It fails where the profile clocks reach::

    fail setup/func/SS: -0.063927 ns (at least 0), u_profile/corr_stream_q$_DFF_P_/QN to u_correlator/cur_entry[12]$_DFF_P_/D; 226 of 23331 endpoints miss, by 2.725 ns in all
    fail hold/func/FF: -0.031388 ns (at least 0), u_strip_fetch/fill_data[36]$_DFF_P_/QN to u_warp/u_luma_s0_l1_g0/u_ram/wd_in[36]; 136 of 23324 endpoints miss, by 1.564 ns in all
    fail slew/func/SS: 17 pins over; worst clkbuf_leaf_22_u_profile/g_stream[1].right_gclk/A 0.5059 ns (at most 0.32), clkbuf_leaf_0_u_profile/g_stream[1].right_gclk/A 0.5036 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.088628 ns (at most 0.0421), tap_data[5]$_DFF_P_/CLK at 0.4625, mean 0.3739; 34 of 292 port registers over
    fail slew/func/TT: 266.55 ps (at most 60), u_profile/g_stream[1].left_row[7][1]$_SDFFCE_PP0P_/CLK; 6 of 10567 pins over
    fail logic: 10407 changes: isp_tready (its cell or an input differs), rst_core_q (its cell or an input differs), scan_out[0] ...

The hold misses at the fast corner into the luma macros are the ones that the closing stage
repairs on revision A. The frozen logic item is the 'tool:' row, tried again with signoff 1.6d:
the same 10,407 changes. The faults check caught the moved pin of the pin table and the reset
that never asserts; the other five faults need the closing stage's database, so their clean
copies failed and they were not judged. The record check failed because the copy's name has no
row in runs/signoff.csv (the run was not recorded).

Our own checks on the same database: the floorplan check passes (57.97% utilization, SLVT 2.1%,
every west, south and east pin as in ``flow/pins_a.csv`` and the north pins in order on the
lowered edge, 16 chains), the scan shift simulation passes through all 16 chains, and the clock
report fails::

    typical clk_core register pins   9809  insertion min  237.4  mean  285.6  max  537.1 ps  skew  299.8 ps
    FAIL typical clk_core register skew 299.8 ps (budget 60 ps at typical, routed)
    FAIL typical worst clock-pin slew 266.6 ps at u_profile/g_stream[1].left_row[7][1]$_SDFFCE_PP0P_/CLK (limit 60 ps at typical)

Detailed-route memory
---------------------

Detailed routing grows from 3 GB to 31 GB in its first iteration and stays there, as much for the
closing stage's few hundred nets as for the whole block. OpenROAD here uses glibc's allocator. A
detailed route of revision B with ``MALLOC_ARENA_MAX=2`` spent over 16 minutes in pin access
(3.8 minutes with the default) and was stopped before its first iteration, so its memory was not
measured. What holds the memory is still open.
