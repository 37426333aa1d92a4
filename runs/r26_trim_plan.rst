r26: the trim's plan for the whole tree, one port buffer a register, and revision A signed off
=============================================================================================

Runs (build folder of r25, flow of commits 7bde22a and 0e6675f unless a paragraph names another):

- Read-only queries of revision A's r25 clock leaf database (the data of the trim's plan, and the
  plan on it with what-if changes to one register), and one balance step of the trim alone on it
  in a scratch folder.
- Revision B: ``make leaf`` (one register moved to a leaf net and one long wire buffered, one
  detailed route), then ``make ports trim`` three times as the trim changed (below), on 8 threads.
- Revision A: ``make ports`` (the scan chain tail's second port buffer removed, one detailed
  route), ``make trim``, the own checks (``make layout-image views views-fault``, ``make
  clock-report clock-report-fault``, ``make pin-table-compare pin-table-fault``, the floorplan
  check and the scan shift simulation on the trimmed database), and ``signoff run
  signoff/eis_a.toml --record -j 6``.

Why the greedy trim stopped at 68.3 ps (r25)
--------------------------------------------

The trim's new data step (``flow/scripts/clock_trim_data.tcl``) measures, at typical with the
extraction, each clock cell's shift of a register's late and early arrival for each flavour
(SLVT, LVT, RVT), 1,867 cells above 9,839 registers on revision A, in 90 s. The plan
(``flow/scripts/clock_trim_plan.py``) adds these shifts along each register's path and searches
the whole tree for the lowest skew that the flavours allow. On r25's leaf database it found no
skew under 66.1 ps. The two ends that bound it were registers of one leaf net: the chain tail
``u_profile/g_stream[0].left_row[9][13]`` behind its two port buffers, and the other registers of
``clkbuf_leaf_11_u_profile/g_stream[0].left_gclk`` 31 ps earlier (318.0 against 349.1 ps late at
typical). A flavour swap above the leaf moves them together, and the port buffers are the tail's
alone, so no trim can close that gap. With the tail's values taken down by one buffer (15.5 ps
late, 13.6 ps early) the plan's floor fell to 56.5 ps, and to the same with both taken off. With
SLVT and LVT alone (revision A's flavours until now) it was 63.2 ps.

The model was checked against the timer on the r25 leaf database: the plan predicted 66.3 ps for
its 615 swaps and the balance step, applying them, read 66.4 ps; its greedy rounds then reached
66.0 ps.

Flow changes
------------

- ``make ports``, a new stage between the clock leaf stage and the trim
  (``flow/scripts/port_buffers_plan.tcl``, ``port_buffers.tcl``): a register behind more than one
  of the closing stage's port buffers keeps the first, the others are removed and the touched nets
  rerouted. Revision B has no such register and takes the leaf stage's results as they are.
- The trim plans first, then runs its greedy balance from the plan, and revision A takes RVT as
  well (the Makefile's default flavours are now SLVT, LVT and RVT).
- The trim's repair no longer holds a 4 ps band of early registers. It keeps each register's room
  at typical after the balance (how far its late arrival may rise and its early arrival fall
  before passing the extremes), takes a swap only where every register below has room for the
  swap's typical shift, and may also make a cell on the other side's own path one flavour slower.
- The clock leaf stage also buffers a pin over the slew limit at the slow corner half way along
  its wire, with a copy of its driver's cell.
- ``make trim-plan-test`` (in ``make ci``): the plan on a four-register tree whose best choice of
  the 27 was found by enumeration (42.3 ps), and its refusal of data in which a register names a
  cell with no line.

Revision A
----------

Ports stage (2,251 s): ``clkbuf_port_eco_45345_2`` removed, the tail joined to
``clknet_port_eco_45345_1``; its detailed route ended with no violation (27 min 39 s, peak
36.8 GB), and the final report read a worst slack of +18.1 ps, no slew violator.

Trim (1,059 s), from ``clock_trim_plan.rpt`` and ``clock_trim_summary.rpt``::

    trim plan: present skew 103.0 ps (early 272.0, late 375.0 ps), port registers -13.6 to +12.3 ps of their mean
    trim plan: lowest feasible skew 56.9 ps, goal 50.0 ps
    trim plan: planned skew 56.8 ps (early 282.0, late 338.9 ps), port registers -3.7 to +2.2 ps of their mean, 656 cells changed
    routed     register skew at typical 103.0 ps (early 272.0, late 375.0 ps), goal 50.0 ps
    planned    register skew at typical 57.9 ps (early 281.5, late 339.3 ps), 656 cells swapped
    trimmed    register skew at typical 57.0 ps (early 281.5, late 338.5 ps), 681 cells swapped
    repaired   setup 5.4 ps, hold 2.4 ps (slow and fast corners), 18 swaps added
    FF func  port  292 registers from -4.5 to +10.8 ps of their mean (limit 42.1 ps)
    SS func  setup worst slack 5.4 ps (margin 5 ps) after 699 swaps
    SS func  port  292 registers from -13.7 to +7.1 ps of their mean (limit 42.1 ps)
    TT func  skew  register skew of clk_core 57.0 ps (budget 60 ps)
    checks PASS: 699 of 699 swaps applied

The balance stopped with the chain tail still the latest register and
``u_profile/g_stream[0].right_row[5][20]`` the earliest. The 18 repair swaps were all one flavour
faster on SRAM clock branches with no register below, for hold at SRAM write-data and address
inputs (-6.4 ps at ``u_profile/u_ram_s0_m0/u_ram/wd_in[177]`` before the first).

Own checks on the trimmed database, all passed:

- Views (``lef_pins 396 pins``; ``corner_order`` FF 157.9 to 473.9 ps, TT 200.4 to 560.3 ps, SS
  275.0 to 715.3 ps), and the views check failed on each of its three faults. views/eis_a is
  rewritten from this database.
- Clock report::

      typical clk_core register pins   9839  insertion min  281.5  mean  311.5  max  338.5 ps  skew   57.0 ps
      typical clk_core macro    pins     20  insertion min  283.5  mean  318.2  max  353.8 ps  skew   70.3 ps
      PASS typical clk_core register skew 57.0 ps (budget 60 ps at typical, routed)
      PASS typical worst clock-pin slew 58.0 ps at u_profile/g_stream[0].right_row[1][5]$_SDFFCE_PP0P_/CLK (limit 60 ps at typical)
      slow    clk_core register pins   9839  insertion min  358.3  mean  406.9  max  448.0 ps  skew   89.7 ps

  and its fault (the busiest leaf delayed) read 134.1 ps and failed, as it must.
- Pin table: equal to flow/pins_a.csv, and the moved-pin fault failed.
- Floorplan check: utilization 49.98% (this database 51.70%), SLVT 3.7% of 84,493 cells, pins,
  macros, layers and the 16 chains as designed.
- Scan shift: every chain, both resets after the shift and a frame pair, passed.

Sign-off, ``signoff run signoff/eis_a.toml --record -j 6`` (about 40 min, faults last)::

    SIGNOFF PASS eis_a: 30 passed; not applicable: frozen, antenna, levels, record

Its figures: setup +5.4 ps (func, SS), hold +2.4 ps (FF), clock slew 58.0 ps, port registers
within 10.8 ps of their mean, IR drop 1.45% (10.1 mV), 162.5 mW, 0 router and DRC violations,
wire 678,581 um, and the seven faults caught. The layout picture is runs/img/r26_route_a.png.

Revision B
----------

Clock leaf stage (2,189 s): ``u_config_cdc/held_cfg[199]`` moved from
``clknet_1_0__leaf_u_config_cdc/held_gclk`` to ``clknet_leaf_3_u_config_cdc/held_gclk``, and the
one pin over the slew limit (``u_profile/wire17590/A``, 431.9 ps at SS, behind a 92 um wire from
the BUFx16f ``u_profile/wire17591``) got ``eco_wire_buffer_1``, a BUFx16f placed half way and
legalized 17.2 um from there. The detailed route ended with no violation (26 min 54 s, peak
33.8 GB), and the final report read a worst slack of +15.1 ps and no slew violator (worst slew
1.3 ps under the constraints' 288 ps).

The trim ran three times, each time withheld by its checks (no swap applied), so revision B's
trim stage holds its untrimmed database (register skew 94.9 ps at typical) at this commit:

1. Flow of 7bde22a: the plan reached 54.6 ps (the timer read 55.9 ps, the greedy rounds 55.2 ps),
   and the repair left ``setup -6.5 ps`` at SS on the paths from ``u_profile/corr_stream_q`` into
   ``u_correlator/cur_entry[13]`` and ``gen_lane[31].prev_in[1]`` (``no swap helps``; 2,836
   registers in the 4 ps early band). The plan had made those two captures, the latest registers
   (375 ps), 18.2 ps earlier at typical and left the launch where it was.
2. Flow of 0e6675f (repair by room): one capture leaf made slower, then -2.9 ps, and no swap left.
3. With the path bounds (this commit, revision B's setting ``EIS_TRIM_PATH_BOUNDS``): 899 paths
   at SS and 4,365 at FF read in; three paths bounded in the first round, none in the second::

       trim plan: lowest feasible skew 54.7 ps without path bounds, goal 50.0 ps
       trim plan: path round 1, 3 paths below their margin
       trim plan: lowest feasible skew 59.1 ps with the bounds of round 1
       trim plan: planned skew 59.1 ps (early 302.1, late 361.2 ps), port registers -11.5 to +3.4 ps of their mean, 698 cells changed
       planned    register skew at typical 59.8 ps (early 301.7, late 361.5 ps), 698 cells swapped
       trimmed    register skew at typical 58.4 ps (early 301.8, late 360.2 ps), 727 cells swapped
       repaired   setup 4.6 ps, hold 2.6 ps (slow and fast corners), 4 swaps added
       SS func  setup worst slack 4.6 ps (margin 5 ps) after 731 swaps
       FAIL SS func
       checks FAIL: 0 of 731 swaps applied

   The skew (58.4 ps) and every other check passed; the setup of the corr_stream_q paths ended
   0.4 ps under the trim's own 5 ps margin (sign-off's limit is 0 ps). The paths tie the skew to
   the setup of one register's fan-out: the launch sits near the early end of the window and its
   captures at the late end, so a lower skew costs those paths setup one for one.

Not run for revision B: views, own checks and sign-off on a trimmed database. What remains open:
moving ``u_profile/corr_stream_q`` to an earlier leaf (a leaf-stage move and one detailed route),
or a plan that keeps the 5 ps margin; the trim's margin was not lowered.

Revision A's trim was run again at this commit's flow (964 s): its swap list and its
``6_final.odb`` are byte-identical to the signed-off ones (MD5 02f8daa8...), since the path bounds
are revision B's setting.
