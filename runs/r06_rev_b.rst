r06: revision B through global route
====================================

Run: ``make grt BUILD=build/eis_b CONFIG=flow/eis_b.mk NUM_CORES=4`` on commit 1171265 with the
clock tree script that allows the HB delay cells for hold repair, 4 threads. Synthesis 178 s,
floorplan 107 s, placement 936 s, clock tree 533 s, global route 1,590 s, 56 minutes in all.
Then ``make image`` and ``make check-floorplan`` with the same settings, and the congestion
figures and picture from ``flow/scripts/congestion_b.tcl`` and ``congestion_image_b.py`` on
``5_1_grt.odb``. Revision A's figures below come from its own build of the same commit and
clock tree script.

Revision B is revision A's netlist in a lower core. ``1_2_yosys.v`` of the two builds is the
same file (sha256 6f772ea1...). The outline script computes revision A's core with revision A's
settings, keeps its width and south edge, and lowers the north edge to whole row pairs until the
netlist reaches 56%::

    [INFO FLW-0910] Outline: cells 10442.9 um2, macros 19679.1 um2, core 299.916 x 200.880 um (50.00%, aspect 1.493).
    [INFO FLW-0911] Revision B outline: core 299.916 x 179.280 um (56.02%, aspect 1.673), north edge 21.600 um below revision A's.
    [INFO FLW-0925] Channels: profile 13.608 um, banks 10.152 um; middle band 28.1 um; bank groups end at 91.6 and start at 212.7 um.
    [INFO FLW-0934] Revision B west pins: 85.2-100.6 um, profile row from 97.2 um.
    [INFO FLW-0940] Grid for 172.0 mW over 53769 um2 (3.20 W/mm2), shortest row 7.99 um: M5 6.48 um, M6 15.12 um, M7 15.12 um, M8 21.60 um, M9 34.56 um.

The bank groups, south, east and north pins follow from edges that both revisions share, and the
profile row moves down with the north edge, so the middle band shrinks from 49.7 um to 28.1 um.
The shared floorplan centres the ISP pins on revision B's own middle band (74.4 um up), so the
revision B floorplan places them again on revision A's (85.2 to 100.6 um). The top twelve of them
lie beside the back of u_ram_s0_m0 and reach their logic through the 2.16 um margin. Global
route found no overflow there. Note that the supply grid is denser than revision A's on M7
(15.12 um pitch against 17.28 um) because the same power is spread over a smaller core.

Floorplan check on the placed design::

    PASS utilization            55.91% (target 56% within 2 points; 56.26% with taps and endcaps)
    PASS aspect_ratio           1.673
    PASS pin_sides              west 37 south 183 east 69 north 105, west and east below 176.04 um
    PASS scan_chains            16 chains, lengths 654 654 655 654 655 654 655 654 655 654 655 654 655 654 655 752, one clock each
    check_floorplan: all checks passed

The same check with a comparison against revision A's floorplan database, run on the global
route database::

    PASS utilization            57.90% (target 56% within 2 points; 58.25% with taps and endcaps)
    PASS reference_outline      core width 299.916 um and south edge as in the reference
    PASS reference_pins         west 37 south 183 east 69 north 105 as in the reference, north on the lowered edge

It failed, as it must, on a copy with isp_tdata[0] moved one track (48 nm) along the west edge,
and on a missing reference database.

Timing
------

Placement closed with margin. After the tree, setup repair left -13.8 ps at the slow corner, and
the repair at global route brought it to -4.2 ps::

    placed         slow setup wns    -13.8 ps  tns      -15.0 ps  hold wns    10.8 ps  tns      0.0 ps
    placed         fast setup wns    159.2 ps  tns        0.0 ps  hold wns    -1.3 ps  tns     -1.9 ps
    typical clk_core register pins   9822  insertion min  210.4  mean  323.4  max  450.7 ps  skew  240.2 ps
    PASS clock report

    slow setup wns     -4.2 ps  tns      -14.5 ps  hold wns     6.0 ps  tns      0.0 ps
    fast setup wns    162.1 ps  tns        0.0 ps  hold wns     5.0 ps  tns      0.0 ps

The worst path runs from u_profile/a_valid through the cache write enables to
g_stream[0].cache[8][17]. Its launch clock arrives 70 ps after its capture clock. The register
tree's skew is 240 ps at the typical corner against 165 ps in revision A, so the miss belongs to
the tree rather than to the smaller core.

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision
     - Setup slow (ps)
     - Setup fast (ps)
     - Hold slow (ps)
     - Hold fast (ps)
     - Utilization
   * - placement
     - A
     - +0.6
     - +141.2
     - -
     - -
     - 49.87%
   * - placement
     - B
     - +8.6
     - +153.2
     - -
     - -
     - 55.91%
   * - clock tree and repair
     - A
     - +1.3
     - +134.5
     - +7.2
     - -17.1
     - -
   * - clock tree and repair
     - B
     - -13.8
     - +159.2
     - +10.8
     - -1.3
     - -
   * - global route and repair
     - A
     - +0.6
     - +161.6
     - +13.0
     - +3.8
     - -
   * - global route and repair
     - B
     - -4.2
     - +162.1
     - +6.0
     - +5.0
     - 57.90%

Congestion
----------

Global route on M2 to M7 ended without overflow::

    Total          6208950       1140958           18.38%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 801462 um

Revision A's route used 14.90% of 7,198,954 resources for 760,097 um. The first route of revision
B needed extra iterations. At the fifth, eight gcells at y = 108 um had one horizontal wire over
their capacity of six, over the pin edge of u_ram_s0_m1 and the east end of u_ram_s1_m1, where
M6 is the only free horizontal layer. Those were gone when the iterations ended, and the
incremental routes after repair left none.

The figures below are usage over capacity from the gcell grid that the router stores in the
database. The router counts supply straps and macro obstructions as usage, so the figures are
higher than the signal demand alone, and M2 to M4 over the profile row are mostly obstruction.

.. list-table::
   :header-rows: 1

   * - Region
     - Revision A (M2 M3 M4 M5 M6 M7)
     - Revision B (M2 M3 M4 M5 M6 M7)
   * - core
     - 71 64 57 49 46 38%
     - 75 68 62 52 49 39%
   * - profile channel, stream 0
     - 56 72 52 70 42 52%
     - 57 72 50 66 43 51%
   * - profile channel, stream 1
     - 51 61 50 61 50 49%
     - 56 62 51 60 52 48%
   * - over the profile row
     - 91 93 90 75 53 40%
     - 91 93 90 76 58 40%
   * - 10.8 um below the row
     - 80 56 69 41 69 41%
     - 82 55 76 44 76 43%
   * - middle band
     - 64 48 40 32 41 38%
     - 70 50 50 34 49 39%

For DR-7, the 2,056 nets between the profile macros and their caches end in the two pin
channels, which are 13.6 um wide in both revisions, and the channels carry them at the same load
in revision B as in revision A. The M6 crossing of the first macro that the review feared does
not appear, because the caches sit in the channels. M6 over the whole row is at 58%, straps
included.

The fullest place is a strip about 10 um deep below the profile row, on the horizontal layers M4
and M6 (76% in revision B, 69% in revision A). A quarter of the profile unit is placed there in a
thin row under the macros, the correlator presses up against it from the narrower middle band,
and about half of the profile unit is placed east of the row. That half reaches the stream 1
pair over u_ram_s1_m1 on M6, which shows as the horizontal bands over the fourth macro. In the
picture 10,484 gcells are between 85% and 100% (7,214 in revision A) and none is over. With no
overflow and the timing within 5 ps, we left the macro placement and the placement density as
they are. The strip below the row is the first place to look if detailed routing has trouble.

.. figure:: img/r06_place_b.png
   :width: 600

   Run r06, revision B after placement: macros, halos' soft blockages, pins and the standard cells
   by unit (profile unit green, correlator orange).

.. figure:: img/r06_grt_congestion_b.png
   :width: 600

   Run r06, revision B after global route: each gcell coloured by its fuller direction on M2 to
   M7 (over a macro, M5 to M7), below 50% dark, then blue, green (70%), yellow (85%), orange
   (95%) and red (over 100%, none).

Not done or not checked
-----------------------

- The flow's own congestion dump failed headless (``[ERROR GUI-0072] "Routing Congestion" is not
  populated with data.``), so the map above is drawn from the gcell usage in the database.
- Setup at the slow corner misses by 4.2 ps (TNS -14.5 ps) after global route, from the tree's
  skew.
- Utilization after global route is 57.90%, 0.1 point inside the check's 2-point tolerance, with
  the hold buffers counted.
- The comparison with revision A's pins ran from a copy of the floorplan check, not yet from the
  project's check.
- The stage hashes of revision B do not yet cover revision A's settings, which revision B
  includes, nor the revision B outline and floorplan scripts.
- Not run: detailed route, sign-off, static IR drop on the denser grid, equivalence of the two
  final netlists, and the placed congestion map of revision A.
