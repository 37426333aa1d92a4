r27: the trim's greedy rounds held to the path bounds, clock-pin slew in the trim, and revision B's trim, own checks and sign-off
===============================================================================================================================

Runs (build folder of r26; flow of commits f215128 and 922c09b unless a paragraph names another):

- A read-only timing session on revision B's ports-stage database at SS and TT, with the swaps of
  r26's withheld trim applied one by one (scratch folder, not part of the flow).
- Revision B: ``make trim`` at f215128, then at 922c09b, each on 8 threads, and after the second
  the own checks (``make layout-image views views-fault``, ``make clock-report
  clock-report-fault``, the floorplan check against ``flow/pins_a.csv`` and the scan shift
  simulation) and ``signoff run signoff/eis_b.toml --record -j 6``.
- Revision A: ``make trim`` at both commits (the trim stage's hash covers every trim script), and
  ``make layout-image views views-fault`` after the second.
- A read-only slew query at typical on revision B's ports-stage and trimmed databases and on
  revision A's trimmed database.

Where r26's last trim lost its setup
------------------------------------

r26's plan with path bounds was correct as far as it went. The paths from
``u_profile/corr_stream_q`` into ``u_correlator/cur_entry[13]`` and ``gen_lane[31].prev_in[1]``
had 21.6 and 21.7 ps of setup at SS on the ports-stage database; after the plan's 698 swaps the
timer read 9.0 and 9.1 ps. The greedy rounds after the plan then made ``delaybuf_4_clk_core``, a
cell above the two capture registers, one flavour faster (swap 702), which took both to 4.75 ps;
the other greedy swaps cost 0.1 ps more, and the repair found no cell to give it back (4.6 ps
against the trim's 5 ps margin). The greedy rounds did not know the paths.

Flow changes
------------

- f215128: with path data the plan also writes its path list with its model's figures
  (``clock_trim_plan.bounds``: the path's slack at its corner, the ratio of shifts, the slack that
  it is held to, and both registers' late arrivals at typical), and a greedy swap is refused where
  it takes a listed path below that floor by the same estimate, read from the timer's arrivals.
- 922c09b: the trim's data step also records, for each flavour of each clock cell, the worst
  slew at typical of the clock pins on the cell's own net and on its child cells' nets. The plan,
  the greedy rounds and the repair leave out a flavour over 59.5 ps unless no flavour of that cell
  does better, and the trim's check at TT in the functional mode judges the worst clock-pin slew
  of every clock against the specification's 60 ps.
- ``make trim-plan-test`` covers both: one path bounded on the small tree (47.0 ps, and the
  bounds file), and option slews with one option over the limit (46.55 ps, found by hand). Each
  case was seen to fail on a wrong expectation. The first case also records a weakness found by
  hand: the plan's per-register bounds (half the deficit on each end) give 47.0 ps where 45.3 ps
  keeps the path.

Revision B
----------

Trim at f215128 (1,055 s)::

    planned    register skew at typical 59.8 ps (early 301.7, late 361.5 ps), 698 cells swapped
    path bounds 5264 paths, least room after the plan 0.5 ps (setup u_profile/corr_stream_q$_DFF_P_/CLK -> u_correlator/cur_entry[13]$_DFF_P_/CLK)
    trimmed    register skew at typical 59.5 ps (early 301.8, late 361.3 ps), 701 cells swapped
    path bounds refused 4 trial swaps
    repaired   setup 7.6 ps, hold 2.6 ps (slow and fast corners), 4 swaps added
    checks PASS: 705 of 705 swaps applied

The four refused swaps were the four cells above ``cur_entry[13]`` (``clkbuf_leaf_1_clk_core_regs``,
``clkbuf_late_71_r3_0``, ``delaybuf_5_clk_core`` and ``delaybuf_4_clk_core``), and the balance then
stopped with ``cur_entry[13]`` itself the latest register. The clock report then failed the
trimmed database on clock-pin slew: 62.6 ps at typical at
``u_correlator/gen_lane[6].lane/diff_q[1]`` (limit 60 ps), whose leaf buffer
``clkbuf_leaf_203_u_correlator/lane_clk`` and the BUFx2 above it the plan had made RVT. The same
leaf read 60.2 ps on the ports-stage database before any trim (both cells LVT), which no stage
had judged: the leaf stage holds pins to the slow corner's 320 ps alone. The sign-off run that the
run script started on that database was stopped after its first checks and recorded nothing.

The data step's figures for that leaf (922c09b, typical): 60.17 ps at LVT, 58.82 at SLVT and
62.58 at RVT, and 60.17 ps for each of the three flavours of ``clkbal_buf_323`` above it, so the
cell above moved the leaf's slew by under 0.1 ps. On revision A, the RVT leaf
``clkbuf_leaf_11_u_profile/g_stream[0].right_gclk`` measured 58.06 ps under an LVT cell and reads
58.0 ps in the trimmed tree under an SLVT one. A first option limit of 58 ps left that one option
out and raised revision A's plan floor from 56.9 to 62.4 ps; the limit is 59.5 ps.

Trim at 922c09b (1,090 s), from ``clock_trim_plan.rpt`` and ``clock_trim_summary.rpt``::

    trim plan: 2 options over 59.5 ps of clock-pin slew left out; 1 cells over it at every option: clkbal_buf_323
    trim plan: lowest feasible skew 54.7 ps without path bounds, goal 50.0 ps
    trim plan: path round 1, 3 paths below their margin
    trim plan: lowest feasible skew 59.1 ps with the bounds of round 1
    trim plan: planned skew 59.1 ps (early 302.1, late 361.2 ps), port registers -11.5 to +3.4 ps of their mean, 691 cells changed
    planned    register skew at typical 59.8 ps (early 301.7, late 361.5 ps), 691 cells swapped
    trimmed    register skew at typical 59.5 ps (early 301.8, late 361.3 ps), 694 cells swapped
    path bounds refused 4 trial swaps
    repaired   setup 7.6 ps, hold 2.6 ps (slow and fast corners), 4 swaps added
    SS func  setup worst slack 7.6 ps (margin 5 ps) after 698 swaps
    TT func  skew  register skew of clk_core 59.5 ps (budget 60 ps)
    TT func  slew  worst clock-pin slew 58.8 ps at u_correlator/gen_lane[6].lane/diff_q[1]$_DFF_P_/CLK (limit 60 ps)
    checks PASS: 698 of 698 swaps applied

The leaf ``clkbuf_leaf_203_u_correlator/lane_clk`` is now SLVT and ``clkbal_buf_323`` above it
RVT. The four repair swaps: two SRAM branches and one config-capture leaf made faster for hold,
and ``clkbuf_leaf_325_clk_core_regs`` made slower for a scan hop's hold.

Own checks on the trimmed database, all passed:

- Views: ``lef_pins`` 396 pins; ``corner_order`` FF 153.9 to 513.1 ps, TT 195.9 to 599.4 ps, SS
  269.5 to 755.2 ps; the views check failed on each of its three faults. views/eis_b is rewritten
  from this database.
- Clock report::

      typical clk_core register pins   9839  insertion min  301.8  mean  331.8  max  361.3 ps  skew   59.5 ps
      typical clk_core macro    pins     20  insertion min  306.9  mean  343.8  max  375.8 ps  skew   68.9 ps
      typical clk_core macro mean minus register mean +12.0 ps
      PASS typical clk_core register skew 59.5 ps (budget 60 ps at typical, routed)
      PASS typical worst clock-pin slew 58.8 ps at u_correlator/gen_lane[6].lane/diff_q[1]$_DFF_P_/CLK (limit 60 ps at typical)
      slow    clk_core register pins   9839  insertion min  372.8  mean  441.0  max  492.0 ps  skew  119.2 ps

  and its fault (the busiest leaf delayed) read 136.0 ps and failed, as it must.
- Floorplan check: utilization 56.02% (this database 58.27%), SLVT 3.0% of 85,861 cells, the
  west, south and east pins and the core width as in ``flow/pins_a.csv``, the north pins in order
  on the lowered edge, signals on M2 to M7, 16 chains with one clock each.
- Scan shift: every chain, both resets after the shift and a frame pair, passed.

Sign-off, ``signoff run signoff/eis_b.toml --record -j 6`` (36 min, faults last)::

    SIGNOFF OPEN eis_b (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, record

Every check passed but the frozen logic item, the pending 'tool:' row, tried again here: 10,406
changes against revision A's r26 database, named in the same words as before ("its cell or an
input differs"), while the frozen pin order passed (0 changes) and equiv against revision A's
synthesized netlist passed. The changes were not sorted by kind in this run. Its figures: setup
+7.6 ps (func, SS), hold +2.6 ps (FF; +5.4 ps at SS, +6.0 ps at TT), clock-pin slew 58.8 ps at
typical, port registers within 14.2 ps of their mean (FF), no pin over the slew limit (worst
286.7 ps at SS), IR drop 2.34% on VDD and 2.24% on VSS (16.4 mV, at
``clkbuf_4_13_0_clk_core_regs``), 164.9 mW, 0 router violations and 0 opens, DRC and LVS passed,
wire 720,216 um, 70,622 cells by sign-off's count, the bench at one pixel per clock, and the seven
faults caught. views/eis_b, rewritten from this database, equals the rebuilt views.

The layout picture is runs/img/r27_trim_b.png.

Revision A
----------

Both trims rebuilt revision A's trimmed database byte for byte (``6_final.odb`` MD5
02f8daa8...): revision A has no path bounds, no option over 59.5 ps, and its worst clock-pin slew
(58.0 ps) passes the new check. Its views were written again and equal views/eis_a, so r26's
sign-off stands for this commit's flow.

Hand-off SDCs without sign-off's procedures
-------------------------------------------

``make views`` of both revisions at this record's commit, with the new step
``flow/scripts/handoff_sdc.sh`` (292 s on revision A): for each mode and corner, the trimmed
database and its extraction are read, then the flow's mode constraints, and the copy written for
the hand-off folder names the register clock pin that at_mean_arrival chose in place of the call
and of the procedures' source line. Each copy is then read in a session without the procedures,
and its worst setup and hold slack must equal those of the flow's constraints to 0.01 ps. All
twelve read-backs passed. Revision A's reference pins for clk_core were
``u_warp/s8_luma[84]`` at TT (func), and others at SS and FF and in the shift mode, so the copies
differ by corner. The functional slacks equal sign-off's to the 0.001 ps in every corner on both
revisions (A at SS: +5.352 and +12.296 ps; B at SS: +7.583 and +5.419 ps). The shift-mode
slacks do not: revision A's constraints alone give +705.3 ps of setup and +19.9 ps of hold at SS,
where sign-off reported +680.0 and +12.3 ps (its functional hold); the cause was not looked into.

``make handoff-sdc-fault`` (both revisions): the typical functional copy with its clk_core pin
misspelt stopped the read-back (STA-0130), and with the clk_ring pin in its place gave 156.3 ps of
setup against 110.4 ps (revision A; revision B 160.3 against 87.5 ps), so the read-back failed on
both, as it must.

CI
--

``.ci/run`` on a fresh clone of d8eb30d (the CI content of this record's commit: the later commits
change only make views, its fault target and documents), with an empty HOME: ``ci: 12 passed, 0
failed`` in 40 min 37 s, beside the hand-off SDC runs.

What holds revision B's skew
----------------------------

Read from the trim's data (typical, before the trim): ``u_profile/corr_stream_q`` sits on
``clkbuf_leaf_16_clk_core_regs``, 3 registers at a mean late arrival of 348.7 ps, the earliest of
the 329 leaves of the ungated register tree (the next, ``clkbuf_leaf_298_clk_core_regs``, 351.7
ps). The move to an earlier leaf that r26's record proposed therefore has no leaf to go to within
that tree; only gated trees' leaves are earlier. The setup of its paths into the correlator
(19.1 to 39.0 ps at SS before the trim, eight paths under 40 ps) holds the plan's floor at 59.1
ps against 54.7 ps without them.
