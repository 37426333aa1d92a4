r22: revision A passes sign-off; a clock delay trial on revision B
==================================================================

Runs:

- Revision A (checkout at 33e86c5, build of r21 through the trim): the whole sign-off run of
  ``signoff/eis_a.toml`` with ``--record``, and ``make clock-report-fault``.
- Revision B (its own checkout at 33e86c5): the trim stage again at the committed scripts, then
  ``make layout-image views``.
- Revision B, scratch: the clock delay trial on r21's trimmed database (a plan, the buffers, a
  reroute and extraction in a flow variant of its own, and the trim scripts once more), then the
  planner of commit 00c2728 on the trimmed database.
- Revision B (checkout at 00c2728): the whole sign-off run of ``signoff/eis_b.toml`` with
  ``--record``.

Revision A's database is r21's, unchanged. Revision B's was made again by the trim at the
committed scripts, with the same 136 swaps, the same skew (68.2 ps) and views equal to the
committed ones byte for byte. The layout pictures of r21 (``runs/img/r21_trim_a.png`` and
``r21_trim_b.png``) therefore stand. The trial's database has no GDS and was not pictured.

The skew fault
--------------

r21 left revision A's skew fault uncaught: six buffers in front of
``clkbuf_leaf_0_clk_core_regs`` left the clock report at 58.9 ps. On the trimmed database that leaf
driver clocks no register. Its only load is a dummy load cell::

    master BUFx12_ASAP7_75t_L
    net clknet_leaf_0_clk_core_regs
      clkload39/A input 389.475433
      clkbuf_leaf_0_clk_core_regs/Y output 389.101837

Commit 34faa47 makes both faults (the sign-off fault's script and ``make clock-report-fault``) take
the leaf driver of the register tree that clocks the most flip-flops, and fail if the named leaf
clocks none. On revision A's database that is ``clkbuf_leaf_151_clk_core_regs`` (14 flip-flops),
and the report fails at 128.0 ps (fault script) and 127.5 ps (make target). The pending row went
with it.

Revision A's whole sign-off run
-------------------------------

``signoff run signoff/eis_a.toml --record -j 6``, 51 minutes::

    PASS  slack        42 of 42 items passed, 368 s
    PASS  clocks       16 of 16 items passed, 829 s
    PASS  ir           2 of 2 items passed, 1377 s
    PASS  lvs          7 of 7 items passed, 348 s
    PASS  drc          3 of 3 items passed, 2254 s
    PASS  faults       7 of 7 items passed, 811 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eis_a: 30 passed; not applicable: frozen, antenna, levels, record

The figures equal r21's (setup +5.5 ps, hold +1.4 ps, 162.97 mW, static IR drop 1.47% on VDD and
1.09% on VSS), so ``runs/signoff.csv`` did not change. ``make clock-report-fault`` failed the
report on the delayed leaf, as it must. The floorplan check, the pin table, the scan shift
simulation and the views check ran on this database in r21 and were not run again.

This is a whole run on the build of a checkout, not the release run, which starts from a clean
checkout with ``make signoff``.

The clock delay trial on revision B
-----------------------------------

Revision B's trim stops at 68.2 ps because the earliest registers have no SLVT cell left on their
own clock paths, and the latest have nothing but SLVT. The trial put a BUFx2 in front of the early
branches of the trimmed database, routed the touched nets again and trimmed once more.

Each register's late arrival lies 42 to 44 ps after its early one, which is the 5% derate on each
side of its insertion delay. Against a 60 ps budget, every register's early arrival must then lie
within a band of about 16 ps, from 60 to 44 ps before the latest late arrival. After the trim,
1,806 registers lie under that band, and 2,669 lie more than 58 ps before the latest.

The first plan took the buffer's shift as 10 ps at TT (6 at FF, 15 at SS), a figure measured with
no wire on the new nets. It chose 120 branches (2,901 registers) and split 38 registers off five
leaf nets, and estimated 60.4 ps. The 125 buffers were legalized (largest move 1.9 um), 160 nets
were routed again (37 minutes, peak 34.8 GB, no violation) and the result was extracted. The
shifts that the buffers then gave their registers, against the trimmed database:

.. list-table:: Register shifts from one BUFx2 (r22, routed and extracted)
   :header-rows: 1

   * - Buffer
     - Count
     - Early shift, TT (median)
     - Late shift, TT (median / max)
     - Late shift, FF (max)
     - Late shift, SS (max)
   * - In front of an LVT cell, input slew up to 40 ps
     - 106
     - 11.8 ps
     - 13.2 / 17.0 ps
     - 14.5 ps
     - 22.8 ps
   * - In front of an LVT cell, slower input edge
     - 13
     - 9.9 ps
     - 10.7 / 40.8 ps
     - 36.7 ps
     - 47.5 ps
   * - In front of an SLVT cell
     - 1
     - 23.4 ps
     - 26.9 ps
     - 21.9 ps
     - 34.6 ps
   * - Split off a leaf net
     - 5
     - 17.7 ps
     - 21.4 / 22.1 ps
     - 16.5 ps
     - 32.1 ps

The buffer in front of ``clkbuf_1_1_0_u_profile/g_stream[0].left_gclk``'s branch (input slew
120 ps) moved stream 0's left row registers by 40.8 ps, and the skew read 88.3 ps (early 286.9,
late 375.2 ps). The trim scripts then took it to 66.5 ps::

    routed     register skew at typical 88.3 ps (early 286.9, late 375.2 ps), goal 50.0 ps
    trimmed    register skew at typical 66.5 ps (early 286.9, late 353.4 ps), 14 cells swapped
    repaired   setup 11.6 ps, hold -2.8 ps (slow and fast corners), 22 swaps added
    FF func  hold  worst slack -2.8 ps (margin 1 ps) after 36 swaps
      hold      -2.8 ps  u_warp/s5_samples[92]$_DFF_P_/QN -> u_warp/s6_luma11[6]$_DFF_P_/SI
    checks FAIL: 0 of 36 swaps applied

The hold miss is a scan hop into a register that a split buffer had moved by 16 ps at FF, where
the plan had allowed 6 ps. The trim stopped on a split register at the late end, and the early end
had not moved from 286.9 ps.

Commit 00c2728 keeps the trial as ``make delay`` with a planner that uses the measured shifts by
kind and leaves out SLVT cells and input edges slower than 40 ps. On the trimmed database it finds
51 branches (487 registers) and 22 splits (124 registers), leaves 2,014 early registers that a
17 ps late shift would push past the latest and 44 for hold, and estimates 68.1 ps. That plan was
not routed. A buffer's 12 to 22 ps is too coarse for a 16 ps band, and registers just below the
band need a shift of a few ps that only a swap gives, which their paths no longer have.

Resizing instead of adding a buffer was tried on the trimmed database in a scratch timing session
at TT: each BUF size from x2 to x24 on each of the eight buffers on the earliest register's own
path that the latest one does not share (``u_warp/s10_cb[11]``, behind
``clkbuf_4_14_0_u_warp/gclk``), 72 trials in all. A smaller cell loads its driver less, so BUFx10
and BUFx6f in place of ``clkbuf_4_14_0_u_warp/gclk`` made the register 1.2 and 2.4 ps earlier.
The sizes that made it later moved the later registers under the same cell too (BUFx3 there:
early +5.8 ps, skew 79.5 ps), and the best trial lowered the skew by 0.06 ps (BUFx8 in place of
``clkbuf_0_u_warp/gclk``).

An added load on an early leaf net was measured the same way (``set_load`` on three early leaf nets
at TT): about 0.35 ps a fF above the first few fF, so an 8 ps shift would take some 25 fF a leaf,
about ten BUFx24 inputs, on each of some 200 leaf nets. It was not tried further.

Where the two tails lie on the trimmed database, by the clock gate above each register:

.. list-table:: Revision B's registers outside the 60 ps window at TT (r22, trimmed database)
   :header-rows: 1

   * - Clock domain
     - Registers
     - Early (more than 60 ps before the latest)
     - Late (more than 60 ps after the earliest)
   * - Free register tree
     - 3,506
     - 885
     - 1,186
   * - ``u_correlator/lane_gate``
     - 2,422
     - 753
     - 356
   * - ``u_warp/u_gate``
     - 1,494
     - 0
     - 1,399
   * - Other gates (profile unit, configuration crossing)
     - 2,417
     - 168
     - 1,479

The free tree and the correlator's lanes, which hold 1,638 of the 1,806 early registers, have
registers at both ends, so no move of a whole gated subtree closes the window. A new tree with less spread inside the free tree and the correlator's lanes
(or less insertion delay, which narrows the derate band's cost) is what remains.

The stage stays out of revision B's flow, whose trim reads the closing stage's database as before.
This is the sixth attempt at revision B's skew, and clock_skew_b stays in signoff/pending.

Revision B's whole sign-off run
-------------------------------

``signoff run signoff/eis_b.toml --record -j 8`` at commit 00c2728, on the trimmed database of
this run (the same as r21's), 32 minutes::

    OPEN  frozen       1 of 2 items passed, 257 s
            fail logic: 10451 changes: isp_tready (its cell or an input differs), ... [open: tool: ...]
    PASS  slack        42 of 42 items passed, 244 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 1283 s
    OPEN  faults       6 of 7 items passed, 631 s
            error clock_leaf_delayed: the command fails without the fault: ... [open: the clean copy already fails ...]
    SIGNOFF OPEN eis_b (not signed off): 29 passed; open: frozen, faults; not applicable: antenna, levels, record

The three views faults, which errored in r21, are caught. The frozen check, tried again as the
tool row asks, read revision A's trimmed database (the one that passed above, copied into this
checkout's build) and counted the same 10,451 scan-input changes. The figures equal r21's (setup
+13.9 ps, hold +2.7 ps, 161.6 mW, static IR drop 1.82% on VDD and 1.65% on VSS), and
``runs/signoff.csv`` did not change.

Other DRC windows
-----------------

The drc check samples a fifth of the die's 10 um windows. It was run twice more on each revision
with other draws (``--only drc --seed 7`` and ``--seed 8``, each with its own ``--out``). Each
passed, on 131 of revision A's 651 windows and 118 of revision B's 589, with only markers of the
rules that stock blocks break too (99,380 and 99,836 on revision A, 87,973 and 85,681 on
revision B, not judged). Which windows the three draws share was not worked out.

Not run or left open
--------------------

- Revision B's register skew (68.2 ps) and, with it, its skew fault, which signoff cannot judge
  while the clean copy fails the budget.
- Revision B's frozen logic item (tool row).
- The release run from a clean checkout (``make signoff``, then ``signoff run --release``) was not
  made, since revision B is not signed off.
