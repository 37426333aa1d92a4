Runs
====

One row a run that decided something; the record of each is beside this table. Figures are the
tools' own, at the slow corner unless marked. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 first synthesis, LANES = 64
     - e7da420
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 30,978 (cells and macros)
   * - r02 first placement, LANES = 64
     - e7da420
     - placement
     - -0.1
     - -0.1
     - -
     - -
     - -
     - 64,575 core
   * - r03 RTL timing, LANES = 32, ideal clocks
     - 2cb67b1
     - synthesis
     - +10.8 (ideal clock)
     - 0
     - -
     - -
     - -
     - 28,935 (cells and macros)
   * - r04 clean placement, LANES = 32
     - 5b49a6a
     - placement
     - +0.6 (fast +141.2)
     - 0
     - -
     - -
     - -
     - 60,247 core (299.9 x 200.9)
   * - r05 first clock tree and global route
     - 5b49a6a, own build
     - global route (no repair)
     - -41.9 (after the tree -0.2)
     - -2,545
     - -17.2 fast (after the tree +3.1)
     - 0
     - -
     - 31,556 cells and macros (52%)
   * - r06 revision B through global route
     - 1171265 with the clock tree script of fce808f
     - global route and repair
     - -4.2
     - -14.5
     - +5.0 fast
     - 0
     - -
     - 53,769 core (299.9 x 179.3)
   * - r07 revision A to GDS, first whole sign-off
     - fce808f (layout), 3ff2794 (sign-off)
     - GDS, whole sign-off
     - -39.3
     - -66.2
     - -21.5 slow, -18.1 fast
     - 0
     - 0
     - 60,247 core, 51.5% routed
   * - r08 revision A rebuilt with r07's fixes, second whole sign-off; revision B stopped in global route
     - 5933cad (placement), edfc9c9 (clock tree to GDS), 00aa382 (sign-off)
     - GDS, whole sign-off
     - -34.0
     - -2,450 (flow); 181 endpoints at sign-off
     - -3.1 slow, -23.3 fast
     - 0
     - pass
     - 60,269 core, 51.6% routed
   * - r09 make signoff from a clean checkout: revision A to GDS and whole sign-off, revision B stopped in global route
     - 79826c3
     - GDS, whole sign-off
     - -47.5
     - -134 (flow); 16 endpoints at sign-off
     - -10.8 slow, -10.2 fast
     - 0
     - pass
     - 60,247 core, 51.3% routed
   * - r10 revision B through global route, channel between the profile pairs
     - 90ae5f7 with the floorplan_b.tcl change
     - global route and repair
     - -128.6
     - -35,919
     - -154.6 slow, -170.1 fast
     - 0
     - -
     - 53,885 core (300.6 x 179.3), 58.1% after global route
   * - r11 revision A with the clock tree's late and early leaves balanced, whole sign-off
     - 79826c3 (placement), a6de45b (clock tree to GDS), 0165846 (sign-off)
     - GDS, views, whole sign-off
     - -30.8
     - -72.2 (flow); 5 endpoints at sign-off
     - +4 slow, -11.7 fast
     - 0
     - pass
     - 60,377 core, 51.4% routed
   * - r12 revision B through global route with r11's clock tree
     - 0165846
     - global route and repair
     - -48.6
     - -8,751
     - +14.6 slow, +5.4 fast
     - 0
     - -
     - 53,885 core (300.6 x 179.3), 58.0% after global route
   * - r13 revision B with stream 1's profile pair at the east end, stopped by the placement rule
     - cffbfc0 (floorplan)
     - placement
     - +0.9 (before repair -90.5)
     - 0 (before repair -7,108)
     - -
     - -
     - -
     - 53,885 core (300.6 x 179.3), 55.9% placed
   * - r14 revision A's closing stage on r11's database, whole sign-off
     - a6de45b (clock tree to GDS), fa9e51a (closing stage), 53b3f43 (sign-off)
     - closing stage, views, whole sign-off
     - +18.1
     - 0
     - +13.2 slow, +4.9 fast
     - 0
     - pass
     - 60,377 core, 51.4% routed
   * - r15 revision B routed from r12's global route, its closing stage; the clock balance by threshold voltage
     - a907311 (route, final), 4416d09 (closing stage)
     - detailed route and final stage (closing stage stopped), sign-off of the final stage
     - -63.9 (sign-off of the final stage), -16.3 estimated after the closing stage's repair
     - -2,725
     - -31.4 fast (sign-off of the final stage), +4.0 fast estimated after repair
     - 0
     - router 0, DRC pass (final stage)
     - 31,443 cells, 58% routed
   * - r16 revision A's closing stage with the balance by threshold voltage (not kept); revision B's tree out of the profile row, routed
     - 731af0e (closing stage), 2fc7e7f (tree), 48601e4 (balance off)
     - A: closing stage, views, whole sign-off; B: tree, global route, detailed route, final stage, sign-off of the final stage (22 checks)
     - A: -7.6 (sign-off, 2 endpoints; r14 stands at +18.1); B: -55.0 (final stage), -23.9 at global route
     - A: -12.8; B: -617
     - A: +3.4 fast; B: -11.3 fast (final stage)
     - 0
     - A: DRC pass, 0 router violations; B: DRC pass, LVS pass, 0 router violations (final stage)
     - B: 31,350 cells, 58% routed; skew 132.0 ps routed (r15 299.8)
   * - r17 clock balance at global route; revision A rebuilt from its tree step with it; revision B's closing stage
     - a636faa, 98190b7 (balance), cca8919 (sign-off); B: 97785f5 (closing stage)
     - A: tree step to closing stage, views, whole sign-off; B: closing stage, views, whole sign-off
     - A: +16.6 (sign-off); B: -30.3 (sign-off, 31 endpoints)
     - A: 0; B: -472.9
     - A: +3.9 fast; B: +3.4 fast
     - 0
     - A and B: DRC pass, LVS pass, 0 router violations
     - A: 85,215 cells, 51.96% routed, skew 78.2 ps (r14 112.7); B: skew 116.9 ps
   * - r18 select registers in each stream's cache (RTL); both revisions rebuilt from synthesis; channel feed for revision A; balance keeps its best round; clock layer RC fit tried
     - c629e8d (RTL, fit), a9bc44a (feed), bbe5554, b14fb02 (balance)
     - A: synthesis to closing stage, views, sign-off slack and electrical; B: synthesis to final stage, sign-off slack, electrical and frozen of the final stage
     - A: -9.1 (sign-off, 1 endpoint into a macro); B: -29.3 (final stage, before its closing stage)
     - A: -9.1; B: -59.6
     - A: +1.8; B: -20.2 fast (final stage)
     - 0
     - A and B: 0 router violations; DRC and LVS not run
     - A: 85,079 cells, 51.84%, skew 87.8 ps (r17 78.2); B: 85,960 cells, 58.13%, skew 106.3 ps
   * - r19 closing stage without pin swaps and in two rounds; revision B's closing stage, views and whole sign-off run; utilization by the netlist
     - 781c676 (closing stage), 431cebd (floorplan check), fec8d14 (B's run), b0b25e9 (A's run)
     - A: closing stage again from r18's final stage (two rounds), views, own checks, sign-off slack, electrical, clocks, routing, LVS, DRC, IR, placement and size; B: closing stage (scripts of b14fb02), views, own checks, whole sign-off run
     - A: +14.5 (sign-off; +6.4 after round 1); B: +13.6 (sign-off)
     - A: 0; B: 0
     - A: +4.8 fast; B: +0.5 fast
     - 0
     - A and B: DRC pass, LVS pass, 0 router violations
     - A: 85,139 cells, 49.98% (netlist), 51.85% (database), skew 89.5 ps, one port register 45.2 ps from the mean (limit 42.1); B: 86,629 cells, 56.01% (netlist), 58.26% (database), skew 105.5 ps
   * - r20 early port registers buffered in the closing stage; round 2 judges slew against 320 ps; both revisions' closing stages on the committed flow and whole sign-off runs
     - 1b95ad3, efe7ccd (closing stage), ae1016b (A's run), 0a1c117 (B's run)
     - A and B: closing stage from r18's final stage (two rounds), views, own checks, whole sign-off run
     - A: +15.1 (sign-off); B: +16.3 (sign-off)
     - A: 0; B: 0
     - A: +4.5 fast; B: +2.9 slow
     - 0
     - A and B: DRC pass, LVS pass, 0 router violations
     - A: 85,103 cells, 49.98% (netlist), skew 88.9 ps, port registers 29.1 ps (limit 42.1); B: 86,637 cells, 56.01% (netlist), 58.26% (database), skew 105.6 ps, port registers 31.8 ps
   * - r21 clock trim after the closing stage (LVT and SLVT swaps on the extraction); both closing stages on the committed flow
     - 54dcce2, 8c3b303, cb2f439 (trim), 3f840e7 (closing stage), 1299ea9 (views faults)
     - A and B: closing stage, trim, views, own checks, whole sign-off run
     - A: +5.5 (sign-off); B: +13.9 (sign-off)
     - A: 0; B: 0
     - A: +1.4 fast; B: +2.7
     - 0
     - A and B: DRC pass, LVS pass
     - A: 85,078 cells, 49.98% (netlist), skew 58.9 ps (r20 88.9), port registers 13.7 ps; B: 86,637 cells, skew 68.2 ps (r20 105.6), port registers 21.0 ps
   * - r22 revision A's whole sign-off run passes (SIGNOFF PASS) once the skew fault delays a leaf that clocks flip-flops; revision B's trim at the committed scripts; a clock delay trial on revision B
     - 34faa47 (skew fault), 33e86c5 (A's run), 00c2728 (clock delay stage, B's run)
     - A: whole sign-off run on r21's trimmed database; B: trim again, views, trial (delay buffers, reroute, trim), whole sign-off run
     - A: +5.5 (sign-off); B: +13.9 (sign-off); trial: +11.6 before its checks
     - A: 0; B: 0
     - A: +1.4 fast; B: +2.7; trial: -2.8 fast (no swap applied)
     - 0
     - A and B: DRC pass, LVS pass; trial: 0 router violations
     - A: skew 58.9 ps, signed off; B: skew 68.2 ps; trial: 125 BUFx2, skew 66.5 ps after its trim
   * - r23 revision B's register skew under the budget: a register moved from a branch clock net to a leaf net (clock leaf stage), and RVT as a third flavour in its trim
     - 4faab64 (leaf stage and trim), 6d1e29c (B's views and first run), 1388920 (B's run without the skew rows)
     - B: leaf stage (2 nets rerouted), trim, views, own checks, whole sign-off runs (SIGNOFF OPEN on the frozen tool row); A: trim and views again at the new flow (same database), whole sign-off run at 87e0083 (SIGNOFF PASS)
     - B: +8.1 (sign-off)
     - B: 0
     - B: +2.8 fast
     - 0
     - B: DRC pass, LVS pass, 0 router violations
     - B: skew 59.2 ps (r21 68.2), 175 swaps (109 to RVT), port registers 14.7 ps, SLVT 2.1%
   * - r24 a camera that stops mid-frame (RTL fix), and the new netlist's clock tree: clock gate copies in the profile channels, no rows above the profile macros
     - 07b900e (RTL), 0eec4e6 (bench), 7a61235 (tree and floorplan)
     - RTL checks pass; first try stopped at global route (GRT-0116, both); then A and B: detailed route and final stage
     - A: -27.8, B: -21.6 (final stage, before the closing stage); grt A -8.7, B -16.0
     - A: -183.7 (final stage)
     - A: -10.6 (final stage); grt A +9.9, B +9.6
     - 0 (A and B after the fix)
     - A and B: 0 router violations
     - A: 62,398 die, B: 55,812 die; A routed skew 102.7 ps before the closing stage
   * - r25 the new netlist's closing stage, trim and sign-off of revision A; revision B's closing stage
     - 45b4acc, 305752a
     - A: trim and whole sign-off run (SIGNOFF FAIL on faults alone); B: closing stage
     - A: +9.4 (sign-off); B: +15.2 (closing stage)
     - 0
     - A: +2.4 fast (sign-off)
     - A: 0; B: 1 pin at 433 ps
     - A: DRC pass, LVS pass, 0 router violations
     - A: skew 68.3 ps (budget 60), 61 swaps; RVT trial 70.5 ps not kept
   * - r26 the trim's plan for the whole tree and one port buffer a register; revision A signed off on the new netlist; revision B's leaf stage (long wire buffered)
     - 7bde22a, 0e6675f, this record's commit
     - A: ports stage, trim, views, own checks, whole sign-off run (SIGNOFF PASS); B: leaf stage, three trims withheld by their checks
     - A: +5.4 (sign-off); B: +15.1 (leaf stage), 4.6 after its last trim trial (not applied)
     - 0
     - A: +2.4 fast (sign-off)
     - A: 0; B: 0 after the leaf stage
     - A: DRC pass, LVS pass, 0 router violations; B: 0 router violations
     - A: skew 57.0 ps, 699 swaps, signed off; B: skew 94.9 ps untrimmed (58.4 ps in the withheld trial)
   * - r27 the trim's greedy rounds held to the path bounds, clock-pin slew in the trim; revision B trimmed and through sign-off (open on the frozen tool row alone)
     - f215128, 922c09b, this record's commit
     - B: trim (twice), views, own checks, whole sign-off run (SIGNOFF OPEN: frozen tool row); A: trim rebuilt byte-identical, views equal
     - B: +7.6 (sign-off)
     - 0
     - B: +2.6 fast (sign-off)
     - B: 0 (no new route)
     - B: DRC pass, LVS pass, 0 router violations
     - B: die 55,812; skew 59.5 ps, clock-pin slew 58.8 ps, 698 swaps
