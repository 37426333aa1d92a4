r05: first clock tree and global route at LANES = 32
====================================================

Run: ``make cts BUILD=build/eis_a_cts`` on the placement of run r04 (constraints of commit
5b49a6a), 8 threads, 437 s for the tree stage; then global route of the tree's database in a
separate session with the same settings. Not part of ``make ci``.

The tree is the stock builder on the registers with our own hooks: the 20 SRAM clock pins leave
the clock net before the tree and each is driven afterwards by its own BUFx12 beside the pin,
fed from the nearest register-tree leaf net. The first attempt joined the pins straight to a
leaf net about 100 um away and failed our clock report::

    FAIL typical worst clock-pin slew 194.2 ps at u_profile/u_ram_s0_m0/u_ram/clk (limit 60 ps at typical)

With the buffer beside each SRAM (``scripts/clock_report.tcl``)::

    typical clk_core register pins   9822  insertion min  246.6  mean  289.0  max  412.0 ps  skew  165.4 ps
    typical clk_core macro    pins     20  insertion min  292.6  mean  350.4  max  432.2 ps  skew  139.6 ps
    typical clk_ring register pins    758  insertion min  134.6  mean  153.2  max  173.6 ps  skew   39.0 ps
    PASS slow    worst clock-pin slew 34.9 ps at u_profile/u_ram_s0_m0/u_ram/clk (limit 60 ps at typical)

The same report with a limit of 1 ps printed FAIL and exited with status 1.

Repair after the tree (the constraints read again with the tree's latencies)::

    after tree     slow setup wns   -144.6 ps  tns   -24480.4 ps  hold wns  -158.4 ps  tns -66497.1 ps
    after tree     fast setup wns    134.5 ps  tns        0.0 ps  hold wns  -131.7 ps  tns -111784.1 ps
    placed         slow setup wns     -0.2 ps  tns       -0.2 ps  hold wns     6.4 ps  tns      0.0 ps
    placed         fast setup wns    134.5 ps  tns        0.0 ps  hold wns     3.1 ps  tns      0.0 ps
    hold buffers: 12963
      at macro    inputs:   1206 buffers
      at cell     inputs:  11757 buffers

DR-11 asked the first tree to decide between delay buffers at the 2,240 macro inputs and early
macro clocks. The macro inputs took 1,206 buffers, 1,002 of them at two profile macros, far
fewer than the budgeted five an input; but the register tree's 165 ps of skew (gated against
free branches) and scan-path hold took 11,757 more, and the macros are clocked 61 ps after the
registers on average, which works against their hold. The next tree must balance the gated
branches and clock the macros early rather than late.

Global route on M2 to M7 had no overflow::

    Total 7198954 1094455 15.20% 0 / 0 / 0

With global-route parasitics and no repair after it, setup at the slow corner fell to -41.9 ps
(TNS -2,545 ps, an SRAM read path u_chroma_s0_l0_g0 -> s5_samples) and hold to -13.6 ps slow and
-17.2 ps fast (TNS -698.6 ps fast, worst at a u_luma_s0_l0_g1 input). The flow's own global-route
stage did not finish: antenna repair, which has nothing to repair on ASAP7 (its technology LEF
has no antenna rules) and no diode cell to use, ran for over ten minutes and was stopped. The
routing settings now skip it. No congestion picture was made (the headless GUI had no
congestion data), and detailed routing was not started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ps)
     - Setup fast (ps)
     - Hold slow (ps)
     - Hold fast (ps)
     - Instances
     - Utilization
   * - placement (r04)
     - +0.6
     - +141.2
     - -
     - -
     - 82,543
     - 50%
   * - clock tree and repair
     - -0.2
     - +134.5
     - +6.4
     - +3.1
     - 97,646
     - 52%
   * - global route, no repair
     - -41.9
     - +126.6
     - -13.6
     - -17.2
     - 97,646
     - 52%
