r14: revision A's closing stage, clock balance and repair on the routed database
================================================================================

Runs: two clones with r11's databases copied in. Synthesis to the final stage have had the same
inputs since commit a6de45b, so each stage found its inputs unchanged (the stamps of the clock
tree and the stages after it were written again by hand, because the clock report left the tree
stage's input list; the report reads the database and does not change it). Then ``make eco``,
8 threads:

- eco1, the first version of the closing stage (repair at the three corners, reroute of the
  touched nets only, no clock balance), then ``signoff run signoff/eis_a.toml -j 4`` on its
  database (51 minutes);
- eco2, commit 014e2cc (clock balance with the extraction, then the repair with the slew step),
  then ``signoff run signoff/eis_a.toml --record -j 8`` and our own checks.

A first eco2 was killed by the kernel for memory in its first detailed route, beside eco1's
sign-off run (37.6 GB for the router): detailed routing and a sign-off run do not fit together
on this 48 GB machine.

Cause
-----

r11 missed setup by 30.8 ps on a path whose launch clock came 37 ps after its capture clock once
the wires were extracted, hold by 11.7 ps at the fast corner into the luma macros' write data,
and the slew limit at 3 pins. Its tree was balanced on placement parasitics. Reading r11's routed
tree at the slow corner, each leaf's registers against the same database with estimated
parasitics (scripts outside the repository):

.. list-table:: Mean register arrival per leaf driver, estimate minus extraction, slow corner (964 leaves)
   :header-rows: 1

   * - Estimate
     - Mean
     - Deviation per leaf
     - Range
   * - placement, clock wires as M5 (the flow's setting)
     - -41.5 ps
     - 11.9 ps
     - -56.8 to +24.3 ps
   * - placement, clock wires as M6 / M7
     - -24.4 / -6.3 ps
     - 12.6 / 12.1 ps
     - -40.6 to +44.2 / -20.0 to +60.8 ps
   * - global route, platform layer RC
     - -60.9 ps
     - 7.6 ps
     - -72.3 to -32.4 ps
   * - global route, resistance x0.6 / x0.4
     - -37.2 / -25.4 ps
     - 8.3 / 9.3 ps
     - -51.4 to -8.4 / -42.1 to +10.9 ps

No scaling of the wire parasitics brings the estimate within a few picoseconds of the extraction
for every leaf. Whole gated subtrees moved apart: against the global-route estimate the
correlator's lane clock came 66.6 ps early and the profile's left and right row clocks 43 to 45 ps
early, so a tree balanced on either estimate is off by some 20 ps between subtrees after routing.
The tree is therefore balanced once more on the extracted wires, in the closing stage.

Closing stage
-------------

``make eco`` now starts from the final stage's database and its extraction, read for the slow,
typical and fast corners, and:

#. balances the clock on the extracted tree (``flow/scripts/eco_clock.tcl``, switched by
   ``EIS_ECO_CLOCK_BALANCE``), reroutes the nets that it touched and extracts again;
#. repairs slew (repair_design, then one size up for each driver whose pin still exceeds the limit
   less 10% with the extracted wires), hold with the HB delay cells (5 ps margin, keeping 15 ps of
   setup), then setup (``flow/scripts/eco.tcl``);
#. legalizes the new and resized cells with every other cell locked, and reroutes only the nets
   whose pins changed or whose cells were added, resized or moved (``flow/scripts/eco_route.tcl``,
   which starts again on a DRT-1231 stop with the named pin's net rerouted too);
#. writes the final report, extraction and GDS in the flow variant eco, whose database sign-off,
   the views and our own checks read.

r08's ECO rerouted every signal net, and its routed result came out 35 ps worse than its own
estimate. Rerouting only the touched nets keeps every other wire that the repair was judged on.

eco1: repair alone
~~~~~~~~~~~~~~~~~~

The first version (no clock balance, no sizing step for slew) on r11's database::

    routed     slow setup wns    -30.8 ps  tns      -72.2 ps  hold wns     6.7 ps  tns      0.0 ps
    routed     typ  setup wns    127.7 ps  tns        0.0 ps  hold wns     3.4 ps  tns      0.0 ps
    routed     fast setup wns    174.3 ps  tns        0.0 ps  hold wns   -11.7 ps  tns   -150.8 ps
    legalized  slow setup wns     15.7 ps  tns        0.0 ps  hold wns    15.5 ps  tns      0.0 ps
    legalized  typ  setup wns    127.7 ps  tns        0.0 ps  hold wns     9.4 ps  tns      0.0 ps
    legalized  fast setup wns    174.3 ps  tns        0.0 ps  hold wns     5.0 ps  tns      0.0 ps
    changed instances 98, rerouted nets 197

The stage's estimate before the repair equals r11's sign-off figures (-30.8 ps setup, -11.7 ps
fast hold). Detailed routing took 34.6 minutes at a peak of 41.3 GB, and the whole stage 53
minutes. Sign-off on its database (a clone without the new limits, so the lock item failed)::

    fail slew/func/SS: 1 pins over; worst u_profile/_23996_/B1 0.324 ns (at most 0.32)
    fail pending/setup/func/SS: nothing fails under the pending row eis_a:slack:setup/func/SS: remove the row
    fail pending/hold/*: nothing fails under the pending row eis_a:slack:hold/*: remove the row
    fail setup_slack_ns: 0.01692, recorded as -0.030825 (within 0.0168)

Setup passed with +16.9 ps and hold at every corner (+4.9 ps at worst), DRC, LVS, routing, rtl,
gatesim and IR passed. The one pin over the slew limit ends a 42 um net driven by an AO21x1, which
repair_design had judged without its wire; the sizing step was added for it.

eco3: clock balance, then repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance takes as its target the group mean at which the latest tenth of the registers begins
(398.2 ps at the slow corner). Whole gated subtrees that are early get a buffer at their clock
gate, then early leaf drivers one BUFx2 (21 to 24 ps) in front, and late ones are fed from the net
above their driving buffer, taken back if that leaves them more than a stage and a half early::

    routed     registers 9809  late arrival at slow min 345.3  10% 355.9  median 369.4  90% 398.2  max 436.4 ps
    gate  round 3: 1 buffers in front, 0 buffers skipped, stage 23.2 ps
    leaf  round 4: 1 buffers in front, 0 buffers skipped, stage 21.9 ps
      after    registers 9809  late arrival at slow min 386.3  10% 391.0  median 396.2  90% 403.4  max 413.9 ps
    clock buffers inserted 694, skipped 2, removed 2
    changed instances 694, rerouted nets 791, detailed route attempts 1

Its detailed route took 36.7 minutes (peak 40.3 GB). On the new extraction the repair then found::

    routed     slow setup wns    -66.5 ps  tns    -1145.6 ps  hold wns   -38.6 ps  tns  -5208.5 ps
    routed     fast setup wns    160.8 ps  tns        0.0 ps  hold wns   -26.5 ps  tns  -3460.2 ps
    hold       slow setup wns    -54.2 ps  tns     -795.7 ps  hold wns     6.2 ps  tns      0.0 ps
    setup      slow setup wns    -14.4 ps  tns      -41.7 ps  hold wns     6.2 ps  tns      0.0 ps

The clock report on the balanced and extracted database (``6_0_clock.odb`` with its SPEF) gave
85.1 ps of register skew at the typical corner (r11: 112.7 ps) and 116.9 ps at the slow corner,
against the 28 ps that the balance had estimated at the slow corner before its reroute. The
rerouted clock nets came out up to 36 ps slower than their cells alone::

    typical clk_core register pins   9809  insertion min  252.1  mean  289.7  max  337.1 ps  skew   85.1 ps
    slow    clk_core register pins   9809  insertion min  333.4  mean  383.7  max  450.4 ps  skew  116.9 ps
    FAIL typical clk_core register skew 85.1 ps (budget 60 ps at typical, routed)

The tree that placement, the tree step and global route had repaired against was skewed on
purpose in places (the repairs use whatever skew they find), and balancing it afterwards broke
those paths faster than the closing repair could mend them. The run was stopped before its second
reroute. A balanced tree has to be in place before the repairs that rely on it: the balance
belongs in the tree step, judged on parasitics that agree with the extraction, and that is open.
The clock balance is switched off in the flow (``EIS_ECO_CLOCK_BALANCE = 0``) and its code kept.

eco4: repair with the slew step, the closing stage as committed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` at commit fa9e51a (clock balance off, the slew sizing step in) on r11's database.
The margin of the sizing step counts against 288 ps, so its "slew violations" are pins over
288 ps with the extracted wires::

    routed     slow setup wns    -30.8 ps  tns      -72.2 ps  hold wns     6.7 ps  tns      0.0 ps
    routed     fast setup wns    174.3 ps  tns        0.0 ps  hold wns   -11.7 ps  tns   -150.8 ps
    routed     slew violations 5  capacitance violations 0
    slew round 1: 9 drivers sized up
    legalized  slow setup wns     17.5 ps  tns        0.0 ps  hold wns    15.5 ps  tns      0.0 ps
    legalized  typ  setup wns    127.7 ps  tns        0.0 ps  hold wns     9.4 ps  tns      0.0 ps
    legalized  fast setup wns    174.3 ps  tns        0.0 ps  hold wns     5.0 ps  tns      0.0 ps
    legalized  slew violations 27  capacitance violations 0
    changed instances 104, rerouted nets 213, detailed route attempts 1

Detailed routing went from 718 violations to none in five iterations, 38.0 minutes at a peak of
40.3 GB (the first iteration walks the whole block, however few nets changed); the whole stage
took 58 minutes. Then ``make views views-fault layout-image`` (4 minutes): the views check passed
and failed on all three of its faults, and the hand-off folder holds the GDS, LEF abstract, the
three Liberty models, the netlist, the SPEF and both mode SDCs with their checksums.

.. figure:: img/r14_route_a.png
   :width: 600

   Run r14, revision A after the closing stage, signal metals M2 to M7 from the GDS.

Sign-off and own checks
-----------------------

``signoff run signoff/eis_a.toml --record -j 8`` on eco4's database, at commit 53b3f43 (the new
limits, the committed views and the pending rows of this record), 45 minutes::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 290 s
    PASS  slack        42 of 42 items passed, 296 s
    PASS  lvs          7 of 7 items passed, 342 s
    PASS  ir           2 of 2 items passed, 1112 s
    PASS  rtl          7 of 7 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1705 s
    OPEN  faults       6 of 7 items passed, 865 s
    SIGNOFF OPEN eis_a (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, levels, record

    setup/func/SS   0.018078 ns (at least 0), u_profile/a_entry[1]$_DFFE_PP_/QN to u_profile/g_stream[0].cache[10][20]$_DFFE_PP_/D
    hold/func/SS    0.013225 ns (at least 0), scan_in[2] to u_warp/s8_cr[12]$_DFF_P_/SI
    hold/func/TT    0.009406 ns (at least 0), u_tile_sequencer/frames_started[10]$_SDFFE_PN0P_/QN to u_config_cdc/held_frames_started[10]$_DFF_P_/SI
    hold/func/FF    0.004934 ns (at least 0), u_profile/pair_cfg[66]$_SDFF_PN0_/QN to u_profile/open_cfg[150]$_DFF_P_/SI
    drop/VDD        1.2599 % (at most 3), 8.82 mV at clkbuf_sram_0_4 (37.854, 202.77)

Every check that signoff makes of the design passes: setup and hold at every corner and in both
modes, slew, DRC, LVS, routing, IR drop, equiv, the rtl check, gatesim, the committed views
against the rebuilt ones and the goals (die area 62,562 um2 within 61,350 to 63,800). The verdict
is open only on the faults check, whose skew fault cannot be judged while the tree misses the
skew budget (a pending row).

Our own checks on the same database:

.. code-block:: text

    PASS utilization            51.38% (target 50% within 2 points; 51.72% with taps and endcaps)
    PASS slvt_share             1.5% of 83246 cells (at most 28%)
    PASS pin_sides              west 37 south 183 east 69 north 105, west and east below 176.12 um
    PASS scan_chains            16 chains, lengths 653 654 653 654 654 653 654 653 654 654 653 654 653 654 654 752, one clock each
    typical clk_core register pins   9809  insertion min  227.7  mean  264.6  max  340.4 ps  skew  112.7 ps
    FAIL typical clk_core register skew 112.7 ps (budget 60 ps at typical, routed)
    PASS typical worst clock-pin slew 23.4 ps at u_correlator/gen_lane[21].lane/sum_out[24]$_DFF_P_/CLK (limit 60 ps at typical)
    pin-table-compare: flow/pins_a.csv equals the table written from build/eis_a/results/asap7/kaituna_eis/eco/6_final.odb
    SCAN-SHIFT PASS: 16 chains, both resets after the shift and the frame pair
    RESET-X PASS: no control output unknown in 2000 core cycles after reset

.. list-table:: r11 against r14
   :header-rows: 1

   * - Figure
     - r11
     - r14
   * - Setup, slow corner
     - -30.8 ps, 5 endpoints
     - +18.1 ps
   * - Hold, slow / typical / fast
     - +4 / +3 / -11.7 ps
     - +13.2 / +9.4 / +4.9 ps
   * - Pins over the slew limit, slow / fast
     - 3 / 2
     - 0 / 0
   * - clk_core register skew, typical, routed
     - 112.8 ps
     - 112.7 ps (85.1 ps with the balance of eco3, which broke setup)
   * - Standard cells routed
     - 83,151
     - 83,246
   * - Sign-off verdict
     - OPEN (slack, electrical)
     - OPEN (faults: the skew fault)

Not run: detailed routing of revision B, and ``make signoff`` from a clean checkout.
