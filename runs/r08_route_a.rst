r08: revision A rebuilt with r07's fixes, second whole sign-off
===============================================================

Run: ``make place`` on commit 5933cad, then ``make final`` with the clock tree scripts of edfc9c9
(the clock tree stage was stopped once and started again, see below), 8 threads in
``build/eis_a``. Synthesis 202 s, floorplan 121 s, placement 1,040 s, clock tree 1,038 s, global
route with repair 1,534 s, detailed route 4,071 s, final views and GDS 508 s. Then
``signoff run signoff/eis_a.toml --record -j 8`` on commit 00aa382 (the sign-off settings are
those of 4cfd111), func and shift at every corner.

What changed against r07, each from a miss of r07:

- Synthesis keeps the register arrays' word names (``flow/scripts/synth.tcl``), and the tile
  sequencer registers the zero-correction sizes instead of terms with constant bits. The motion
  fit's count is listed under ``[[retimed]]``.
- The flow reads ``eis_flow.sdc``, the functional constraints with scan_en and test_mode free, so
  both get port buffers and a tree from repair_design. Scan ports get a buffer after stitching.
- The power grid: M6 at 2.16 um over the macros, M7 to M9 at 8.64 um.
- Port registers more than 25 ps after the mean clock arrival get a branch of their own from a
  trunk buffer at the top of the register tree.
- Repair margins of 10 ps for hold and 20 ps for setup; check_antennas after detailed routing
  replaced by a note, since no layer has an antenna rule.

Clock tree
----------

The first clock tree run hung each port-register branch straight on the top net of the register
tree. The five extra loads there moved the mean arrival by 9 ps, and the port registers spread
from -40.6 to +38.0 ps, close to the 42 ps limit on both sides. The stage was stopped, and the
branches now start at one trunk buffer (``cts_port_registers.tcl``)::

    port registers: mean clk_core arrival 412.3 ps, 55 port registers later than +25.0 ps
    port registers:  19 at (284, 76) um from  +26.4 to   -3.6 ps, 9 buffers from clknet_port_trunk_0
    port registers:  32 at (3, 96) um from +105.1 to   +8.5 ps, 9 buffers from clknet_port_trunk_0
    port registers: after the split, mean 412.9 ps, 292 registers from -32.0 to +22.0 ps
    placed         slow setup wns      2.7 ps  tns        0.0 ps  hold wns    10.0 ps  tns      0.0 ps
    placed         fast setup wns    168.6 ps  tns        0.0 ps  hold wns    -4.2 ps  tns    -42.3 ps
    hold buffers: 5490

The 32 registers on the west edge are the ISP tap registers, whose leaf buffers hung on a level-5
net 125 um across. Setting ``CTS_BUF_DISTANCE`` to 40 um was tried on r07's placement first and
moved them only from +112 to +102 ps, so it was not kept.

Global route
------------

No overflow, 16.37% of the capacity used (14.90% in r07), 812,450 um of wire::

    slow setup wns    -40.1 ps  tns     -971.9 ps  hold wns    10.3 ps  tns      0.0 ps
    fast setup wns    120.9 ps  tns        0.0 ps  hold wns     7.7 ps  tns      0.0 ps
    standard cells (no taps): 84587, instances: 91710

The worst setup path was scan_en to ``u_config_cdc/held_cfg[215]``, a ring-domain flop: timed
against clk_core alone, the test controls fell under the core-to-ring crossing bound of one core
period. This is not a sign-off path, since both modes hold scan_en by case analysis. The worst
functional path was a luma macro read into ``u_warp/s5_samples[64]`` at -16.1 ps. Commit 38f52ad
times the test controls in each domain against its own clock; r08's layout predates it.

.. figure:: img/r08_grt_congestion_a.png
   :width: 600

   Run r08, revision A after global route, each gcell coloured by its fuller direction (as for
   r07): no gcell over capacity.

Detailed route and final views
------------------------------

The router went from 24,743 violations after the first pass to none in its seventh iteration, at a
peak of 38.0 GB. The flow's final report (one extraction, slow corner) gave -34.0 ps of setup
(TNS -2,450 ps).

.. figure:: img/r08_route_a.png
   :width: 600

   Run r08, revision A after detailed routing, signal metals M2 to M7 from the GDS. The M6 straps
   at 2.16 um are visible over every macro.

Whole sign-off
--------------

``signoff run signoff/eis_a.toml --record -j 8`` on this database took 27 minutes, beside the
ECO's repair and the CI rehearsal, and ended::

    SIGNOFF FAIL eis_a (not signed off): 23 passed; failed: rtl, ir, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

ir and clocks failed only on pending rows of r07 that no longer had a miss to cover (IR drop,
port skew), as did the port-buffer row of electrical; those rows are removed. Passed: lock,
design, bench, coverage (100% of lines and branches), mutants (29 of 30, 19 of 20), gatesim,
size, equiv, structure, crossings, placement, macros, grid, routing (no router violation,
665,262 um of wire), power (159.2 mW), drc (258 rules), lvs, corners, parasitics, sdc,
constrained, exceptions and goals, and within ir and clocks every measured item.

The misses::

    fail setup/func/SS: -0.034041 ns (at least 0), u_profile/a_entry[0]$_DFFE_PP_/QN to u_profile/g_stream[0].cache[11][15]$_DFFE_PP_/D; 181 of 23341 endpoints miss, by 2.45 ns in all
    fail hold/func/SS: -0.00314 ns (at least 0), u_profile/a_sum[5]$_DFFE_PP_/QN to u_profile/g_stream[0].fix_sum[5]$_DFFE_PP_/SI; 2 of 23334 endpoints miss, by 0.005904 ns in all
    fail hold/func/FF: -0.023252 ns (at least 0), u_correlator/corr_cur_addr[6]$_DFFE_PP_/QN to u_profile/u_ram_s0_m0/u_ram/addr_in[6]; 14 of 23334 endpoints miss, by 0.1373 ns in all
    fail slew/func/SS: 80 pins over; worst clone12648/A 0.372 ns (at most 0.32), clone12651/A 0.3707 ns (at most 0.32)
    fail registers: 610 of 10861 registers' next states differ from the RTL: u_motion_fit.arrived[0], u_motion_fit.arrived[1], u_motion_fit.cx[0], u_motion_fit.cx[10], u_motion_fit.cx[11] and 605 more
    pass drop/VDD: 1.4804 % (at most 3), 10.4 mV at clkbuf_sram_0 (37.854, 202.77)
    pass drop/VSS: 1.341 % (at most 3), 9.39 mV at u_warp/place10714 (277.722, 24.84)

Shift mode repeats the hold misses and has +644 ps of setup at the slow corner.

Causes, as far as they are known:

- rtl: every differing or unpaired register is in u_motion_fit. The sign-off settings of this run
  listed ``u_motion_fit.count`` under ``[[retimed]]``, for the five count flops that synthesis
  builds behind a table read by op. The check then left the count unpaired on both sides, and
  the registers that it steers (the divider, the multiplier and the fit's state) could not be
  proved. The entry is removed. The tile sequencer's 84 current-correction registers and the
  profile words, r07's other misses, are proved now. The rtl check alone on this database,
  without the entry (``signoff run signoff/eis_a.toml --only rtl`` at e26eeb7, 241 s)::

      fail registers: 5 of 10865 registers' next states differ from the RTL: u_motion_fit.count[0], u_motion_fit.count[1], u_motion_fit.count[2], u_motion_fit.count[3], u_motion_fit.count[4]

  Synthesis merges an op register into the read port of the count's load table, so the
  netlist's count follows a register that the RTL does not have. Commit c20cbf5 gives the load
  value as a select chain; on a floorplan of the resynthesized netlist the rtl check then proved
  10,837 registers and settled the other 28 by its random runs. That netlist has not been laid
  out.
- Setup: the worst endpoint is a profile cache register loaded from ``a_entry``. The flow's own
  final report also gave -34.0 ps, against -16.1 ps on functional paths after the repair at
  global route; the paths were not read further in this run.
- Hold at the fast corner: correlator addresses into the profile macro ``u_ram_s0_m0``. The
  macros' clocks span 142 to 406 ps at typical against 224 to 371 ps for the registers; which
  macro is the early one was not checked.
- Slew: clone and buffer inputs on long logic nets after detailed routing. The scan enable,
  r07's 10,587 pins, is buffered now.

.. list-table:: r07 against r08
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - rtl: registers that differ from the RTL
     - 257 (and 168 macro inputs)
     - 610 under the retimed entry; 5 without it (the motion fit's count)
   * - Setup, slow corner
     - -39.3 ps, 6 endpoints
     - -34.0 ps, 181 endpoints
   * - Hold, slow / fast
     - -21.5 / -18.1 ps, up to 70 endpoints
     - -3.1 / -23.3 ps, 2 and 14 endpoints
   * - Port registers from the mean clock
     - 117 ps (limit 42)
     - within the limit
   * - Pins over the slew limit (slow)
     - 10,587 (the scan enable)
     - 80 (logic nets, worst 372 ps against 320)
   * - Scan pins without a buffer
     - 6
     - 0
   * - Static IR drop, VDD / VSS
     - 5.71% / 5.25%
     - 1.48% / 1.34% (limit 3%)
   * - Workload power
     - 158.7 mW
     - 159.2 mW
   * - Standard cells after routing
     - 84,228
     - 84,587
   * - Utilization after routing, SLVT share
     - 51.54%, 1.8%
     - 51.63%, 3.1%
   * - clk_core register skew and insertion, typical
     - 176 ps, 214 to 389 ps
     - 147 ps, 224 to 371 ps
   * - Detailed route and the antenna check
     - 61 min and 24 min
     - 63 min, check replaced by a note

The IR drop is now worst at ``clkbuf_sram_0`` on the north edge, no longer at a macro.

Own checks on the routed database
---------------------------------

``scripts/check_floorplan.tcl`` passed every item (utilization 51.63%, SLVT 3.1% of 84,587 cells,
pins, routing layers, 16 chains), ``scripts/clock_report.tcl`` with the final extraction passed
(worst clock-pin slew 41.7 ps typical, 57.1 ps slow), and the scan shift simulation on the routed
netlist passed::

    typical clk_core register pins   9814  insertion min  223.5  mean  262.7  max  370.8 ps  skew  147.3 ps
    typical clk_core macro    pins     20  insertion min  141.8  mean  309.7  max  406.3 ps  skew  264.5 ps
    SCAN-SHIFT PASS: 16 chains, both resets after the shift and the frame pair

The chain file of this placement was lost: after the layout, ``make layout-image`` in the same
build folder found the synthesis inputs changed (by 38f52ad) and placed the design again before
it was stopped. The routed database, its extraction and GDS were not touched. For the own checks,
the chains were traced from the routed netlist (scan_in through buffers to each SI, QN to the next
SI, to scan_out) by a script outside the repository; the traced lengths equal the stitched ones
(653, 654 fourteen times, 752).

Revision B
----------

``make grt CONFIG=flow/eis_b.mk BUILD=build/eis_b`` with the same scripts, 4 threads. The first
clock tree failed the clock report: one flop of the g_stream[0] left word register had 90.9 ps of
clock slew at typical on a seven-sink leaf net. Commit 00aa382 gives any register clock pin over
55 ps at the slow corner a buffer of its own, and the tree then passed (24.6 ps typical). Global
route stopped in its repair::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  u_profile/wire20308
    [INFO DPL-0035]  u_profile/wire20310
    [ERROR DPL-0036] Detailed placement failed.

Two long-wire buffers that repair_design put inside the profile macro row found no legal site
within the legalizer's reach. The clock tree of revision B also needed 7,354 hold buffers
against revision A's 5,490, and left -61.7 ps of hold at the fast corner. Revision B is therefore
not through global route in this run; r06 remains its last global route.

Timing ECO
----------

``make eco`` on r07 (full reroute from the incremental guides) completed with no router
violation in 69 minutes, but sign-off on its database gave -87.1 ps of setup (52 endpoints, a
delay cell that the hold repair had put on enc_tready), -12.5 ps of hold at the fast corner and
10 pins over the slew limit (the test_mode buffer driving the clock gates' SE pins). Its hold
repair now keeps the setup margin.

``make eco`` on r08 (``make -o final eco BUILD=build/r08``, a copy of the routed database, so
that the stamps of ``build/eis_a`` stay as they are) repaired in its own estimate::

    routed         slow setup wns    -34.0 ps  tns    -2450.2 ps  hold wns   -14.8 ps  tns    -17.9 ps
    routed         fast setup wns    155.2 ps  tns        0.0 ps  hold wns   -23.3 ps  tns   -139.6 ps
    repaired       slow setup wns     -3.0 ps  tns       -3.0 ps  hold wns     6.4 ps  tns      0.0 ps
    repaired       fast setup wns    155.2 ps  tns        0.0 ps  hold wns     5.1 ps  tns      0.0 ps

Its first reroute was killed by the kernel for memory in the second iteration of detailed
routing, beside the sign-off run and the CI rehearsal (exit 137). The second changed 162
instances and rerouted all 85,948 signal nets; detailed routing went from 25,066 violations to
none in nine iterations (about 55 minutes, beside the CI rehearsal). Then
``signoff run --only slack,electrical,clocks,routing`` on the ECO's ``6_1_fill.odb`` (a
temporary configuration outside the repository; drc, lvs and the rest were not run on it)::

    fail setup/func/SS: -0.0378 ns (at least 0), u_profile/a_entry[1]$_DFFE_PP_/QN to u_profile/g_stream[1].cache[0][13]$_DFFE_PP_/D; 91 of 23341 endpoints miss, by 0.8822 ns in all
    fail slew/func/SS: 50 pins over; worst u_profile/_30431_/B1 0.3507 ns (at most 0.32), u_warp/_20870_/B 0.3436 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed

Every hold check passes at every corner after the ECO (r08: -23.3 ps at the fast corner), the
routing check finds no router violation, open or short, electrical misses only on slew, and the
pins over the slew limit fall from 80 to 50. Setup does not close: 91 endpoints at -37.8 ps
at worst (181 at -34.0 ps before), again the profile cache registers loaded from ``a_entry``,
against -3.0 ps in the ECO's own estimate. The repair's estimate and the routed result still
differ by 35 ps on these paths, so the next step is to read them from global route onward rather
than to repeat the ECO. The ECO's database is not the one that
``signoff/eis_a.toml`` names.
