r23: revision B's register skew under budget (clock leaf stage, RVT in the trim)
===============================================================================

Runs:

- Revision B, scratch, on the closing stage's database of r20: the trim with RVT as a third
  flavour, the earliest register's clock path, the clock nets that feed registers and leaf buffers
  at once, the trim again without that register, and the step of an RVT leaf at typical.
- Revision B (checkout at 3ac02e4 with the changes of commit 4faab64, which were committed after
  the runs without a change of content): the new ``leaf`` stage, the trim stage three times
  (stopped once, once with checks failing, once passing), then ``make views views-fault
  layout-image clock-report clock-report-fault``, the floorplan check and the scan shift
  simulation.
- Revision B (the same checkout at commit 6d1e29c, then at 1388920): the whole sign-off run of
  ``signoff/eis_b.toml`` with ``--record``, twice.
- Revision A, scratch: the new trim balance and repair on r21's closing-stage database. Then, in
  revision A's checkout at commit 1388920, ``make trim views`` through the new leaf stage, and at
  commit 87e0083 the whole sign-off run of ``signoff/eis_a.toml`` with ``--record``.
- A local run of ``.ci/run`` on a fresh clone of commit 1388920.

Every detailed route used 8 threads. The trim's sessions are single threaded.

Why the trim stopped at 68.2 ps
-------------------------------

r21 and r22 read the stop as a band problem: no SLVT cell left on the earliest registers' own
clock paths, and a delay buffer too coarse for the 16 ps that the derates leave. Adding RVT as a
third flavour, so that an early branch can be made later without a new wire, showed that this was
only half of it. The trim with SLVT, LVT and RVT stopped at 67.4 ps on the same register as
before::

    no swap on the clock paths of u_warp/s11_luma[4]$_DFF_P_/CLK (late) or u_warp/s10_cb[11]$_DFF_P_/CLK (early) lowers the skew
    trimmed    register skew at typical 67.4 ps (early 299.1, late 366.5 ps), 95 cells swapped

``u_warp/s10_cb[11]`` is clocked straight from ``clknet_4_14_0_u_warp/gclk``, the branch net that
feeds seven leaf buffers of the warp's gated clock, so it lies one leaf stage (about 20 ps) ahead
of its neighbours, and every cell above it is above them too::

    294.60 ^ clkbuf_4_14_0_u_warp/gclk/Y (BUFx12_ASAP7_75t_L)
    299.12 ^ u_warp/s10_cb[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    294.60 ^ clkbuf_4_14_0_u_warp/gclk/Y (BUFx12_ASAP7_75t_L)
    319.08 ^ clkbuf_leaf_117_u_warp/gclk/Y (BUFx12_ASAP7_75t_SL)
    320.12 ^ u_warp/s11_luma[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

It is the only register of revision B on such a net (revision A has none: its registers that share
a net with a buffer are ten leaf registers beside a port-register branch and one beside a single
leaf). With that register left out of the count, the same trim reached 58.8 ps after 158 swaps.

The fix
-------

- ``make leaf`` (flow/scripts/clock_leaf_plan.tcl and clock_leaf.tcl) runs after the closing
  stage. A register on a clock net that feeds more leaf buffers than registers is moved to the
  nearest leaf net below it, and the two nets are routed again and the design extracted, in the
  flow variant ``leaf``. Where no register needs it, the closing stage's database, extraction and
  constraints pass through unchanged. On revision B it moved ``u_warp/s10_cb[11]`` to
  ``clknet_leaf_123_u_warp/gclk`` (driver 4.6 um away): 2 nets rerouted, 0 violations, detailed
  route 31 minutes at a peak of 35.1 GB, the stage 2,442 s. The register then lies with its
  neighbours (early arrival 303.3 ps against 304.1 ps for ``u_warp/s11_cb[3]``, before the trim).
- The trim takes its flavours from ``EIS_TRIM_VT``. Revision B's settings add RVT to SLVT and LVT.
  The libraries and cell layouts of each flavour are loaded where needed, and the final report and
  GDS of the flow variant ``trim`` load RVT as well. An RVT leaf moves its registers by 4.7 ps on
  average and 12.6 ps at most at typical (120 leaves), against 12 to 22 ps for a delay buffer.
- A cell is swapped one way only. With three flavours the first trim swapped
  ``clkbuf_4_0_0_clk_core_regs`` between LVT and RVT from round 199 on, with no gain, and was
  stopped.
- RVT cells on a capture branch are relatively later at the slow corner than at typical. The trim's
  checks then failed on hold at SS (-0.5 ps, ``u_profile/g_stream[1].switch_addr[4]`` into
  ``g_stream[1].left_row[0][19]``'s SI) and at FF (0.99 ps against the checks' 1 ps), and no swap
  was applied. No clock cell could mend them without moving the registers within 4 ps of the
  earliest (2,902 of them after this balance). With ``EIS_TRIM_SLOW_LAUNCH`` the repair may make
  the launch register itself one flavour slower, which delays its output and leaves its clock pin
  as it is.

Result
------

The trim stage (1,454 s)::

    routed     register skew at typical 105.6 ps (early 280.0, late 385.7 ps), goal 50.0 ps
    trimmed    register skew at typical 59.2 ps (early 307.1, late 366.3 ps), 171 cells swapped
    repaired   setup 8.1 ps, hold 2.8 ps (slow and fast corners), 4 swaps added
    SS func  setup worst slack 8.1 ps (margin 5 ps) after 175 swaps
    SS func  hold  worst slack 4.1 ps (margin 1 ps) after 175 swaps
    FF func  hold  worst slack 2.8 ps (margin 1 ps) after 175 swaps
    TT func  skew  register skew of clk_core 59.2 ps (budget 60 ps)
    checks PASS: 175 of 175 swaps applied

The repair's four swaps are ``clkbuf_leaf_9`` of stream 1's left row clock to SLVT, the launch
registers ``g_stream[1].switch_addr[4]`` and ``a_write_addr[7]`` to RVT (hold at SS from -0.5 to
+11.2 ps and at FF from 1.0 to 10.2 ps), and one SRAM clock branch to SLVT. Of the 175 swaps, 109
are LVT to RVT, 61 LVT to SLVT and 5 SLVT to LVT.

The clock report on the trimmed database::

    typical clk_core register pins   9839  insertion min  307.1  mean  335.8  max  366.3 ps  skew   59.2 ps
    typical clk_core macro mean minus register mean +5.4 ps
    PASS typical clk_core register skew 59.2 ps (budget 60 ps at typical, routed)
    PASS typical worst clock-pin slew 38.4 ps at u_correlator/gen_lane[31].lane/sum_out[15]$_DFF_P_/CLK (limit 60 ps at typical)
    slow    clk_core register pins   9839  insertion min  398.5  mean  450.4  max  508.4 ps  skew  109.9 ps
    PASS clock report

``make clock-report-fault`` failed the report at 122.6 ps on the delayed leaf, as it must. The
register skew at the slow corner, which has no budget, is 109.9 ps (revision A 98.6 ps), since
the RVT cells slow down more there. The insertion delay rose from 283.7 to 351.9 ps (r21) to 307.1
to 366.3 ps, so the derates take about 2 ps more of the budget.

The floorplan check passed on the trimmed database (56.01%, SLVT 2.1% of 86,637 cells, every west,
south and east pin as in ``flow/pins_a.csv``). The views were written again and read back: the
Liberty models changed with the clock, and the LEF abstract now blocks the RVT implant layers as
well (views/eis_b, commit 6d1e29c). The views faults were caught.

.. image:: img/r23_trim_b.png
   :width: 600

Revision B after the clock leaf stage and the trim with RVT (r23), signal metals M2 to M7.

Revision B's sign-off
---------------------

The first whole run (commit 6d1e29c, 6 jobs, about 40 minutes) caught all seven faults, the skew
fault among them for the first time on revision B, and failed only because a pending row was left
with nothing under it::

    FAIL  faults       7 of 8 items passed, 670 s
            fail pending/clock_leaf_delayed: nothing fails under the pending row eis_b:faults:clock_leaf_delayed: remove the row
    SIGNOFF FAIL eis_b (not signed off): 29 passed; failed: faults; open: frozen; not applicable: antenna, levels, record

Commit 1388920 removed that row and the skew row. The second whole run (6 jobs, about 42
minutes)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    OPEN  frozen       1 of 2 items passed
            fail logic: 10451 changes: isp_tready (its cell or an input differs), ... [open: tool: ...]
    PASS  faults       7 of 7 items passed, 781 s
    SIGNOFF OPEN eis_b (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, record

Setup is +8.1 ps at SS (``g_stream[0].left_pending`` into a profile macro's ``wd_in[44]``), hold
+2.8 ps, the port registers lie within 14.7 ps of their mean at SS, the static IR drop is 1.74%
on VDD and 1.57% on VSS at 161.4 mW, and no pin is over the slew limit (worst 292.0 ps). Both
runs wrote the same figures into ``runs/signoff.csv``. The frozen check counts the same 10,451
changes as in r22, every one a flop whose scan input differs. The two registers made RVT by the
repair are among them already, and a change of flavour is a sizing change, which the
specification allows.

.. list-table:: Revision B before and after
   :header-rows: 1

   * - Figure
     - r21 and r22 (trim with SLVT and LVT)
     - r23 (leaf stage, trim with RVT)
   * - Register skew of clk_core, typical
     - 68.2 ps
     - 59.2 ps
   * - Insertion, typical (early to late)
     - 283.7 to 351.9 ps
     - 307.1 to 366.3 ps
   * - Register skew, slow corner (no budget)
     - not recorded
     - 109.9 ps
   * - Setup, SS (sign-off)
     - +13.9 ps
     - +8.1 ps
   * - Hold, worst corner (sign-off)
     - +2.7 ps
     - +2.8 ps
   * - Port registers from their mean, SS
     - 21.0 ps
     - 14.7 ps
   * - Static IR drop, VDD and VSS
     - 1.82% and 1.65% at 161.6 mW
     - 1.74% and 1.57% at 161.4 mW
   * - Trim swaps
     - 136
     - 175 (109 to RVT)
   * - Sign-off verdict
     - SIGNOFF OPEN (frozen tool row, skew fault pending)
     - SIGNOFF OPEN (frozen tool row only)

Revision A
----------

Revision A's balance and repair at the new scripts, on r21's closing-stage database, gave the
same 177 and 187 swaps as r21, byte for byte, and its leaf plan is empty. Then its checkout was
moved to commit 1388920 and ``make trim views`` ran the leaf stage (0 registers on branch nets,
the closing stage's files copied) and the trim again. The swaps, the database and the netlist
were equal to r21's byte for byte, the SPEF was equal but for its date line, the GDS had the same
size and differed in 1,544 bytes (its structures' dates were not told apart from other content),
and the four views equalled the committed ones in views/eis_a. Its whole sign-off run on that
database at commit 87e0083 (``--record``, 6 jobs, 46 minutes)::

    PASS  faults       7 of 7 items passed, 729 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eis_a: 30 passed; not applicable: frozen, antenna, levels, record

It wrote the same figures into ``runs/signoff.csv`` as r22.

CI
--

``.ci/run`` on a fresh clone of commit 1388920 passed (``ci: 11 passed, 0 failed``) in 37
minutes.

Not run or open after this run
------------------------------

- The stamps of revision B's stages through the closing stage in this checkout were removed by a
  dry run of the stage script and written again without a rerun, after a check that the
  untouched trim stage still counted as current. The leaf stage's plan script changed in its
  comments only after the stage ran, and its stamp was written again in the same way.
- The margin under the budget is 0.8 ps. The skew at typical is a measured figure of this
  database, and a rebuild from a clean checkout (``make signoff``) has not been made.
- Revision B is not signed off, since its frozen logic item is a tool row.
