r07: revision A to GDS, first whole sign-off
============================================

Run: ``make final`` on commit fce808f, 8 threads, from the placement of r04 (which the stage
hashes found current). Clock tree 444 s, global route with repair 1,105 s, detailed route and
fill 5,989 s (detailed routing itself 4,052 s, then 24 minutes in the flow's antenna check), final
views and GDS 398 s. Then ``signoff run signoff/eis_a.toml --record`` on the final database and
GDS, 2 modes at every corner.

Clock tree
----------

The tree is r05's: the stock builder on the registers, the 20 SRAM clock pins taken off before it
and hung afterwards on the register tree, each through its own BUFx12 beside the pin. The change
against r05 is in hold repair. The platform bars every ``*xp*`` cell, the HB delay cells
included, so r05 fixed hold with 12,963 BUFx2. Hold repair after the tree now may use the HB
cells, and nothing else changed::

    after tree     slow setup wns   -144.6 ps  tns   -24480.4 ps  hold wns  -158.4 ps  tns -66497.1 ps
    after tree     fast setup wns    134.5 ps  tns        0.0 ps  hold wns  -131.7 ps  tns -111784.1 ps
    placed         slow setup wns      1.3 ps  tns        0.0 ps  hold wns     7.2 ps  tns      0.0 ps
    placed         fast setup wns    134.5 ps  tns        0.0 ps  hold wns   -17.1 ps  tns    -47.8 ps
    hold buffers: 5598
      at macro    inputs:     73 buffers
      at cell     inputs:   5525 buffers
      HB4xp67_ASAP7_75t_L        5530
      BUFx2_ASAP7_75t_L            68

With HB4 cells the hold repair needed 5,598 cells against 12,963, and only 73 of them sit at the
2,240 macro inputs (69 at one profile macro). This settles DR-11 for this floorplan: the SRAM
clocks stay on the register tree and the few macro inputs that need it get delay cells. Early
macro clocks are not needed for hold. The chain ends of the hold cells are mostly scan inputs
(2,079 at SDFH SI pins in a count on this database) and register inputs on short paths.

The register tree itself is r05's (typical corner, ``scripts/clock_report.tcl``)::

    typical clk_core register pins   9822  insertion min  246.6  mean  289.0  max  412.0 ps  skew  165.4 ps
    typical clk_core macro    pins     20  insertion min  292.6  mean  350.4  max  432.2 ps  skew  139.6 ps
    typical clk_core macro mean minus register mean +61.4 ps
    typical clk_ring register pins    758  insertion min  134.6  mean  153.2  max  173.6 ps  skew   39.0 ps

Grouped by the clock gate above them, the latest arrivals (typical, maximum rise) are not in the
gated branches. The 14 gated groups arrive at 290 to 315 ps on average, the 3,489 free registers
at 321 ps with a tail to 412 ps, and the macros at 373 ps. The skew figure above spans early and
late arrivals with the 5% derates, so it is wider than the spread of any one group.

Global route
------------

Global route on M2 to M7 had no overflow, and the repair with global-route parasitics followed::

    Total          7198954       1072773           14.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 760097 um
    [INFO RSZ-0094] Found 192 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 9 out of 192 (5.00%) violating endpoints...
    [INFO RSZ-0046] Found 936 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1050 hold buffers.
    slow setup wns      0.6 ps  tns        0.0 ps  hold wns    13.0 ps  tns      0.0 ps
    fast setup wns    161.6 ps  tns        0.0 ps  hold wns     3.8 ps  tns      0.0 ps
    standard cells (no taps): 84228, instances: 91351

The congestion map of this route (below, drawn from the router's gcell usage by
``flow/scripts/congestion_b.tcl``, run directly on revision A's database) has 0 gcells over
capacity and 7,214 at 85% or more. Revision B's comparison is in r06.

Detailed route
--------------

The router's violations fell from 25,012 after the first pass to none at the sixth iteration, with
a peak of 35.7 GB::

    [INFO DRT-0199]   Number of violations = 25012.
    [INFO DRT-0199]   Number of violations = 2464.
    [INFO DRT-0199]   Number of violations = 1469.
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:54:36, elapsed time = 01:00:52, memory = 31150.60 (MB), peak = 35738.07 (MB)

The flow's antenna check then ran for 24 minutes, although ASAP7 has no antenna rules.

The flow's final report (one extraction, the slow corner) gave::

    finish report_wns    wns max -39.29
    finish report_tns    tns max -66.21

.. figure:: img/r07_route_a.png
   :width: 600

   Run r07, revision A after detailed routing: the signal metals M2 (blue, mostly the cell
   rails), M3 (green), M4 (red), M5 (yellow), M6 (cyan) and M7 (magenta), from the GDS.

.. figure:: img/r07_grt_congestion_a.png
   :width: 600

   Run r07, revision A after global route: each gcell coloured by its fuller direction on M2 to
   M7 (over a macro, M5 to M7), below 50% dark, then blue, green (70%), yellow (85%), orange
   (95%) and red (over 100%, none).

Whole sign-off
--------------

``signoff run signoff/eis_a.toml --record`` on this database took 20 minutes and ended::

    SIGNOFF FAIL eis_a (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (100% of lines and branches), mutants (29 of 30, 19 of 20),
gatesim (24 runs on the synthesized and the final netlist), size, equiv, structure, crossings,
placement, macros, grid, routing (no router violation, 622,979 um of wire), power (158.7 mW),
drc (no violation on 131 of 651 windows, 50,984 markers in 17 rules that stock blocks break too),
lvs, corners, parasitics, sdc, constrained, exceptions and goals. The misses::

    fail setup/func/SS: -0.039293 ns (at least 0), u_profile/u_ram_s0_m1/u_ram/rd_out[220] to u_correlator/gen_lane[31].prev_in[10]$_DFF_P_/D; 6 of 23357 endpoints miss, by 0.06621 ns in all
    fail hold/func/SS: -0.021466 ns (at least 0), scan_in[14] to u_profile/g_stream[0].left_row[2][19]$_SDFFE_PP0P_/SI; 1 of 23350 endpoints miss, by 0.02147 ns in all
    fail hold/func/FF: -0.01807 ns (at least 0), tap_data[20]$_DFF_P_/QN to tap_data[27]$_DFF_P_/SI; 70 of 23350 endpoints miss, by 0.2442 ns in all
    fail port_skew/func/SS/clk_core: 0.11722 ns (at most 0.0421), tap_data[23]$_DFF_P_/CLK at 0.4533, mean 0.3361; 34 of 292 port registers over
    fail slew/func/SS: 10587 pins over; worst u_profile/g_stream[0].left_row[2][60]$_SDFFCE_PP0P_/SE 480.1 ns (at most 0.32), ...
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[14], scan_in[5], scan_out[11], scan_out[12], scan_out[13] and 1 more
    fail drop/VDD: 5.7054 % (at most 3), 39.9 mV at u_warp/u_chroma_s1_l1_g1/u_ram (293.696, 56.16)
    fail drop/VSS: 5.2536 % (at most 3), 36.8 mV at u_warp/u_chroma_s1_l1_g1/u_ram (293.696, 55.776)
    fail registers: 257 of 10886 registers' next states differ from the RTL: u_profile.g_stream[0].left_row[1][0], ...
    fail macros: 168 of 2260 macro inputs differ from the RTL: u_profile.u_ram_s1_m1.u_ram/wd_in[21], ...

Shift mode repeats the hold misses of func and has +661 ps of setup at the slow corner.

Causes, as far as they are known:

- The scan enable and test_mode ports are held by case analysis in both mode constraints, which
  the flow also reads. buffer_ports and repair_design leave such inputs alone, so scan_en reached
  10,569 scan flops from the pin with no buffer (the slew misses), and the chains, stitched after
  the port buffers were placed, left six scan pins without one. The flow should read the enable
  free; until the next placement, the ECO stage buffers both ports and builds the enable's tree.
- The setup miss is a profile macro read into the correlator lanes, with the macro clocked 51 ps
  after the mean register (typical). The hold misses are scan paths between neighbouring flops.
- The ISP tap registers are among the latest free registers of the tree (up to 389 ps at typical
  against a mean of 256 ps), so their clock is 117 ps from the mean at the slow corner.
- IR drop: 138.5 mW of the 158.7 mW is macro power (the specification's figures on top of the
  macros' Liberty power), concentrated at the bank macros, while the grid was sized for 172 mW
  spread evenly over the core. The worst point is at the east end of the stream 1 banks.
- rtl: 168 of the differing registers carry the names of rows 1 and 2 of the profile word
  registers, and the macro inputs are the profile macros' write data from them. Synthesis keeps
  each word register (12 rows of 21 bits) as three 84-bit groups, one for each kind of flop
  (row 0 with no clear, the others with a synchronous clear), and names the groups
  ``left_row[0..2][0..83]``. The netlist's ``left_row[1][0]`` is therefore not the RTL's, and the
  check, which pairs registers by name, compares unrelated next states. equiv (final against
  synthesized netlist) passes and the bench passes on both netlists. Synthesis must keep the
  flops' names (split the nets and name each flop before mapping) for the check to pair them.

Our own checks on the final database: ``scripts/check_floorplan.tcl`` passed every item
(utilization 51.54%, SLVT 1.8%, pins, routing layers, 16 chains), and ``scripts/clock_report.tcl``
with the final extraction passed::

    typical clk_core register pins   9822  insertion min  213.7  mean  255.8  max  389.4 ps  skew  175.7 ps
    typical clk_core macro    pins     20  insertion min  255.8  mean  306.7  max  419.0 ps  skew  163.1 ps
    PASS typical worst clock-pin slew 26.7 ps at u_config_cdc/held_corr1[52]$_DFF_P_/CLK (limit 60 ps at typical)
    PASS slow    worst clock-pin slew 35.7 ps at u_profile/u_ram_s0_m1/u_ram/clk (limit 60 ps at typical)

The scan shift simulation on the final netlist (``scripts/scan_shift.sh`` on 6_final.odb)
passed::

    SCAN-SHIFT PASS frame pair: 44077 core cycles, 1 pairs and 8192 beats checked
    SCAN-SHIFT PASS: 16 chains, both resets after the shift and the frame pair

Timing ECO on the routed database
---------------------------------

``make eco`` repairs in the flow variant eco, starting from this run's 6_final.odb with its
extraction read for both corners. Its repair closes timing in its own estimate (extracted
parasitics for the nets it keeps, estimates for the new ones)::

    routed         slow setup wns    -39.3 ps  tns      -66.2 ps  hold wns   -26.9 ps  tns    -28.2 ps
    routed         fast setup wns    194.0 ps  tns        0.0 ps  hold wns   -18.1 ps  tns   -253.9 ps
    ports buffered slow setup wns    -39.3 ps  tns      -66.2 ps  hold wns   -23.6 ps  tns    -24.9 ps
    ports buffered fast setup wns    194.0 ps  tns        0.0 ps  hold wns   -29.1 ps  tns   -276.0 ps
    repaired       slow setup wns      6.1 ps  tns        0.0 ps  hold wns    10.6 ps  tns      0.0 ps
    repaired       fast setup wns    194.0 ps  tns        0.0 ps  hold wns     5.0 ps  tns      0.0 ps

It puts a buffer at scan_en, test_mode and seven scan pins, lets repair_design build the enable's
tree (183 buffers), and adds 338 hold cells and resizes 8 cells for setup. Pin swaps, cloning and
buffer removal are left out, since they rewire cells that do not move.

The reroute has not yet finished in a run:

- The first attempt ran beside the sign-off run and was killed by the kernel for memory at 34 GB
  in detailed routing.
- The second let detailed placement move unchanged cells and rerouted only the nets of added,
  moved and resized cells. Detailed routing stopped in its second iteration::

      [ERROR DRT-1231] Pin u_motion_fit/mul_a\[15\]$_DFFE_PP_/D does not have access point

- The third locked every unchanged cell during legalization and also rerouted the nets of every
  cell within 0.3 um of a changed one (18,460 violations after the first pass). It stopped in the
  second iteration on the same pin, so the pin is blocked by a new neighbour's cell shapes rather
  than by wires.
- The fourth kept a free site on each side of every new cell while it was legalized. The first
  pin was routed, but detailed routing stopped in the second iteration on another flop's data
  pin::

      [ERROR DRT-1231] Pin u_profile/g_stream\[0\].cache\[3\]\[5\]$_DFFE_PP_/D does not have access point

  Both failing pins are data pins of unchanged flops whose nets were rerouted. The next attempt
  should reroute every net from the global-route guides, as a full detailed route (about 70
  minutes here), rather than search for the blocking shapes one pin at a time.

Notes on the run
----------------

- The clock tree stage ran a second time in the same folder, after ``scripts/clock_report.tcl``
  (one of its inputs) was edited while the first run was going. The second run gave the same
  figures (5,598 hold cells, +1.3 ps setup, +7.2 ps hold at the slow corner). A global route
  started behind it was stopped before it wrote anything but its log, so the global route lines
  above come from the first run's log, as read during the run. The stage stamps of global route,
  detailed route and final were then written again for the unchanged outputs.
- Not checked on this database: the LEF abstract and the Liberty views, which the flow does not
  build yet.
