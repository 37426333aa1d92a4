r20: early port registers in the closing stage; both revisions' closing stages on the committed flow
====================================================================================================

Runs, each in a checkout of its own at commit efe7ccd (8 threads in every openroad session of the
closing stage; the detailed routes of both checkouts held one lock file, so that one ran at a
time):

- Revision A: ``make eco layout-image views views-fault`` from r18's final stage, then the
  floorplan check, ``make clock-report clock-report-fault pin-table-compare``, the scan shift
  simulation and the whole sign-off run of ``signoff/eis_a.toml`` with ``--record``.
- Revision B: the same from r18's final stage of revision B, with the floorplan check against the
  committed pin table, and the whole sign-off run of ``signoff/eis_b.toml`` with ``--record``.
- A scratch session on r19's closing-stage database of revision A (its final extraction, the
  flow's constraints) that ran the new port-register step without writing anything.

Early port registers
--------------------

r19's sign-off run of revision A failed one item of its clocks check::

    fail  port_skew/func/SS/clk_core  0.045184 ns (at most 0.0421),
          u_profile/g_stream[0].left_row[11][12]$_SDFFCE_PP0P_/CLK at 0.4069, mean 0.4521;
          1 of 292 port registers over

The register is the first of scan chain 14, which scan_in[14] feeds, and it sits behind the
profile unit's left_gclk clock gate. At TT it is only 20.4 ps early (0.3191 against 0.3395 ns):
its branch has more wire than the mean path and slows less from TT to SS. The tree step moves
late port registers onto branches of their own but leaves early ones alone, and it judges them
on placement parasitics.

The closing stage (flow/scripts/eco.tcl, commit 1b95ad3, tolerance moved into the script in
efe7ccd) now times the 292 port registers of clk_core on the extraction before its repair, and
puts a BUFx2 in front of the clock pin of each one that is more than 30 ps (12 ps inside the
limit) before their mean at the slow corner, for up to three rounds. Round 2 of the stage also
counts such a register as a miss. The scratch session on r19's database found the same 292
registers as sign-off and moved the one register::

    port registers of clk_core at slow: 292, from -42.9 to +28.1 ps of their mean, tolerance 30.0 ps
    port register u_profile/g_stream\[0\].left_row\[11\]\[12\]$_SDFFCE_PP0P_ at -42.9 ps: clkbuf_port_eco_45500_1 in front of its clock pin
    port registers of clk_core at slow after the buffers: from -26.1 to +28.0 ps of their mean

Round 2's slew test
-------------------

Round 1 writes its repair's limit (320 ps less the 10% margin) into the constraints that round 2
reads, and r19's round 2 of revision A ran for three pins between 288 and 320 ps that sign-off
did not count. Round 2 now sets 320 ps before it judges. In this run it still found one pin
over, the output port noc_araddr[12] at 324.0 ps in the flow's timing (its BUFx2 driving the
port's wire and the constraints' 5 fF load)::

    noc_araddr[12]                        288.00  324.04  -36.04 (VIOLATED)

Sign-off's electrical check reads no port's slew (its worst pins are inside the block), so it
did not count this one in r19. The repair's slew sizing never reached the port, because it
looked the violator up as a pin. Commit 8da4aee finds a port's driver through its block
terminal. That commit came after these runs, so their closing stages ran without it, and the
closing stage of both revisions is out of date against it. A scratch session ran the new sizing
alone on revision A's r20 database (its extraction, the limit less the margin, no reroute): it
sized the port's driver ``output394`` from BUFx2 to BUFx3, and no pin was left over 288 ps::

    noc_araddr[12]                        288.00  324.04  -36.04 (VIOLATED)
    slew round 1: 1 drivers sized up
    slew round 2: 0 drivers sized up

Revision B's stamps
-------------------

Revision B's stages hash all of revision A's settings file, because revision A's synthesis is an
input of theirs. Commit 1b95ad3 first put the tolerance into revision A's settings, which made
every stage of revision B read as changed from synthesis on. The tolerance was moved into the
script (efe7ccd), and the stages of revision B read as current again before the runs started.

Revision A's closing stage
--------------------------

.. image:: img/r20_closing_a.png

Revision A after its closing stage (r20), signal metals M2 to M7.

The stage took 10,648 s, much of it waiting for revision B's detailed routes on the lock. Its
round 1 found the same register and repaired with it in place (``eco_summary.rpt``)::

    routed     slow setup wns    -30.4 ps  tns     -225.7 ps  hold wns    -5.1 ps  tns    -18.5 ps
    port registers of clk_core at slow: 292, from -42.4 to +28.0 ps of their mean, tolerance 30.0 ps
    port register u_profile/g_stream\[0\].left_row\[11\]\[12\]$_SDFFCE_PP0P_ at -42.4 ps: clkbuf_port_eco_45500_1 in front of its clock pin
    port registers of clk_core at slow after the buffers: from -25.8 to +27.9 ps of their mean
    legalized  slow setup wns      2.7 ps  tns        0.0 ps  hold wns     5.5 ps  tns      0.0 ps
    legalized  fast setup wns    128.8 ps  tns        0.0 ps  hold wns     5.0 ps  tns      0.0 ps
    changed instances 193, rerouted nets 447, detailed route attempts 2

The first detailed route stopped on DRT-1231 at
``u_correlator/gen_lane[2].lane/prev_out[7]/SE``, the same pin as in r19. Round 2 then read
+6.8 ps of setup and +2.1 ps of hold on round 1's extraction and ran for the port's slew alone
(see above). It changed 34 instances and rerouted 74 nets in one detailed route (peak 35.7 GB).

Revision A's whole sign-off run (``signoff run signoff/eis_a.toml --record``, 6 jobs, 55 min)::

    FAIL  clocks       16 of 17 items passed, 715 s
            fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row eis_a:clocks:port_skew/func/SS/clk_core: remove the row
    OPEN  faults       6 of 7 items passed, 846 s
            error clock_leaf_delayed: the command fails without the fault: ... [open: the clean copy already fails the clock report's 60 ps register skew budget ...]
    SIGNOFF FAIL eis_a (not signed off): 28 passed; failed: clocks; open: faults; not applicable: frozen, antenna, levels, record

The port-register row is removed, as the run asks. Every other check passed: slack, electrical,
LVS, DRC, IR, rtl, equiv, gatesim, bench, coverage, mutants (the same two survivors), crossings,
routing, power and the rest. This is the first whole run on the new netlist for revision A, and
``--record`` wrote its row of ``runs/signoff.csv``.

.. list-table:: Revision A at sign-off, r19 (closing stage of commit 781c676) and r20
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - Setup, SS
     - +14.5 ps
     - +15.1 ps (``u_profile/corr_stream_q`` into ``u_correlator/gen_lane[31].prev_in[12]``)
   * - Scan outputs, SS
     - +35.8 ps (scan_out[9])
     - +33.9 ps (scan_out[9])
   * - Hold, FF (SS, TT)
     - +4.8 ps (+5.3, +6.4)
     - +4.5 ps (+5.2, +7.3)
   * - Worst slew, SS
     - 284.5 ps
     - 285.5 ps (FF 287.2 ps)
   * - Port registers of clk_core, SS
     - 45.2 ps, 1 of 292 over 42.1 ps
     - 29.1 ps (``u_profile/g_stream[0].left_row[5][15]``), none over
   * - Port registers of clk_core, TT and FF
     - 20.4 and 15.0 ps
     - 17.2 and 15.2 ps
   * - IR drop, VDD and VSS
     - 1.41% and 1.09%
     - 1.41% and 1.09% at 162.8 mW
   * - Register skew of clk_core, typical (own clock report)
     - 89.5 ps
     - 88.9 ps (insertion 295.0 to 383.9 ps, mean 339.5 ps)

The own checks on this database: the floorplan check passed (49.98% by the netlist, SLVT 2.8% of
85,103 cells), the pin table written from it equals ``flow/pins_a.csv``, the scan shift
simulation passed on all 16 chains with both resets and a frame pair, the views check passed
and caught its three faults (the LEF is unchanged, the Liberty models are rewritten), and the
clock report failed on the skew alone (clock-pin slew 31.4 ps at typical), with its fault
caught.

Revision B's closing stage
--------------------------

.. image:: img/r20_closing_b.png

Revision B after its closing stage (r20), signal metals M2 to M7.

This is the first closing stage of revision B with the committed repair (no pin swaps or cloned
gates) and its second round. It took 12,967 s, mostly waiting on the lock. Round 1 gave the same
figures as r19's pin-swapping repair (setup -75.4 to -36.2 ps at SS before the reroute, 715
instances changed, DRT-1231 on a scan enable pin in the first route, which this time stopped
only after 35 minutes). No port register was early (-14.1 to +39.8 ps of the mean at SS in the
flow's timing). Round 2 read -4.4 ps of setup (scan_out[9]) and -15.9 ps of hold at the slow
corner (scan_in[1] into ``u_warp/s9_cr[29]``, whose scan enable the flow's constraints leave
free) on round 1's extraction, and changed only 10 instances, with neither miss mended.
Sign-off, which holds scan_en by case analysis in each mode, found both paths passing.

Revision B's whole sign-off run (``signoff run signoff/eis_b.toml --record``, 6 jobs)::

    OPEN  frozen       1 of 2 items passed, 336 s
            fail logic: 10451 changes: isp_tready (its cell or an input differs), rst_core_q (...), scan_out[0] (...) and 10446 more [open: tool: ...]
    OPEN  faults       6 of 7 items passed, 773 s
            error clock_leaf_delayed: the command fails without the fault: ... [open: the clean copy already fails ...]
    SIGNOFF OPEN eis_b (not signed off): 29 passed; open: frozen, faults; not applicable: antenna, levels, record

Every other check passed, and the faults check now judges pin_table_moved (caught, r19's error
is gone). The frozen check's 'tool:' row was tried again with signoff 1.6d and counts the same
10,451 scan-input changes, and its pin_order item passed.

.. list-table:: Revision B at sign-off, r19 (closing stage of commit b14fb02) and r20
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - Setup, SS
     - +13.6 ps
     - +16.3 ps (``u_profile/corr_swap_q`` into ``u_correlator/cur_entry[6]``)
   * - Scan outputs, SS
     - +16.8 ps
     - +18.9 ps (scan_out[8])
   * - Hold, worst corner
     - +0.5 ps (FF)
     - +2.9 ps (SS, scan_in[1] into ``u_warp/s9_cr[29]``), FF +5.3 ps
   * - Worst slew, any corner
     - 291.8 ps (FF)
     - 292.0 ps (FF)
   * - Port registers of clk_core, SS
     - 31.7 ps
     - 31.8 ps (``tap_data[5]``, late)
   * - IR drop, VDD and VSS
     - 1.74% and 1.56%
     - 1.74% and 1.57% at 161.4 mW
   * - Register skew of clk_core, typical (own clock report)
     - 105.5 ps
     - 105.6 ps (insertion 280.1 to 385.7 ps, mean 327.1 ps)

The own checks: the floorplan check passed (56.01% by the netlist, 58.26% in the database,
SLVT 2.1% of 86,637 cells, every west, south and east pin as in ``flow/pins_a.csv`` and the
north pins in order on the lowered edge), the scan shift simulation passed, the views check
passed and caught its faults, and the clock report failed on the skew alone, with its fault
caught.

What was not run or is left
---------------------------

- Neither revision is signed off. Both runs stay short of SIGNOFF PASS on the skew fault
  (register skew 88.9 and 105.6 ps against 60 ps), and revision B also on the frozen 'tool:'
  row.
- The closing stage changed after these runs (commit 8da4aee, the slew sizing of output ports),
  so both revisions' closing stages are out of date against the committed flow, and their
  figures are from commit efe7ccd's.
- The first detailed route of each closing stage stopped on DRT-1231 again, on scan enable pins
  of untouched flops (revision A the same pin as in r19), which cost revision B 35 minutes.
- The two revisions' detailed routes peaked at 35.7 and 34.7 GB. With both closing stages'
  repair sessions waiting beside one route, 46 GB of the 47 GB were in use, so a 16 GB swap
  file was added under /var/cache for the rest of the runs; it was not used.
- ``make signoff`` was not run end to end.
