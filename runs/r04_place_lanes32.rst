r04: clean placement at LANES = 32
===================================

Run: ``bash .ci/run`` (``make ci``) on a fresh clone of commit 5b49a6a,
8 threads. Synthesis 2.5 minutes, floorplan 1.7, placement 14.

Stage results, from the flow's own reports::

    [INFO FLW-0903] Scan swap: 10575 flops to SDFH, 11 left out of scan.
    [INFO FLW-0910] Outline: cells 10442.9 um2, macros 19679.1 um2, core 299.916 x 200.880 um (50.00%, aspect 1.493).
    [INFO FLW-0953] Scan chains stitched by location, lengths: 654 654 655 654 655 654 655 654 655 654 655 654 655 654 655 752.
    Total cells:                   75420
    setup slow: wns 0.6 ps, tns 0.0 ps
    setup fast: wns 141.2 ps, tns 0.0 ps

The worst paths at the slow corner (``3_place_paths.rpt``)::

     slack ps  launch    capture   startpoint -> endpoint
          0.6  clk_core  clk_core  u_tile_sequencer/step[1] -> u_tile_sequencer/tile_x[32]
          7.6  clk_core  clk_core  u_tile_sequencer/step[1] -> u_tile_sequencer/tile_x[34]
          9.1  clk_core  clk_core  u_tile_sequencer/_13539_ -> u_strip_fetch/chroma_addr[35]
          9.6  clk_core  clk_core  u_warp/s4_code[12] -> u_warp/s5_samples[71]
         11.0  clk_core  clk_core  u_motion_fit/mul_hi[1] -> u_motion_fit/limit_x[4]

These are the paths r03 left under +80 ps of ideal-clock slack; placement repair closed them
with 0.3% SLVT. The macro read paths keep +108 ps and the write paths +78 ps.

The first clean attempt stopped in the placement checks with 16 unconstrained endpoints, the SI
pins at the head of each chain: the constraints bounded scan_in and scan_out only by
set_max_delay, which check_setup does not count. The scan pins now carry half a core period of
port delay in func, and the sign-off configuration holds that budget.

Floorplan check (``make check-floorplan``)::

    PASS utilization            49.87% (target 50% within 2 points; 50.21% with taps and endcaps)
    PASS aspect_ratio           1.493
    PASS slvt_share             0.3% of 75420 cells (at most 28%)
    PASS keepouts               20 halos, 12 soft blockages, rows cut
    PASS pin_sides              west 37 south 183 east 69 north 105, west and east below 176.12 um
    PASS routing_layers         signals M2-M7, supply on M1 M2 M3 M5 M6 M7 M8 M9
    PASS scan_chains            16 chains, lengths 654 654 655 654 655 654 655 654 655 654 655 654 655 654 655 752, one clock each

``signoff run --early`` on the placed database passed lock, placement, constrained, sdc and
exceptions (SIGNOFF PARTIAL, as --early always is). The same run passed signoff's lock, design,
bench and mutant checks on the RTL.

The aspect ratio is 1.493 rather than 1.5 because the height is snapped to row pairs. Not run
here: clock tree, hold, routing, congestion, IR drop.

.. image:: img/r04_place.png
   :width: 600
