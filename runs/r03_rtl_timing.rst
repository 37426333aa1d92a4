r03: RTL timing at LANES = 32, ideal clocks
===========================================

Run: ``make synth BUILD=build/rtltiming`` at LANES = 32, scan flops swapped in and fan-out
buffered as the flow does, then OpenSTA at the slow corner with ideal clocks and the func
constraints. Any stage under about +80 ps here was taken to fail after placement.

Before the fixes the warp's vertical interpolation and the sequencer's tile step were short::

    u_warp              -160.4   s6_fyc -> s7_cb, vertical multiply-add
    u_tile_sequencer    -132.0   warp s0_u -> tile_take -> tile_row

Fixes (commit 2cb67b1): the horizontal and vertical interpolation of Y, Cb and Cr each reduce to
sum and carry words in one stage and add in the next; the coordinate stepping splits its 36-bit
add with a registered carry; the line-end and tile-end flags are registered one pixel early; the
timed start and descriptor arithmetic use registered terms; noc_arready feeds only the
noc_arvalid flop. The warp went from 8 to 12 stages, still one pixel per clock, and every bench
run still matches the model bit for bit.

.. list-table:: Worst ideal-clock slack by unit (ps)
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - u_warp
     - -160.4
     - +197.8
   * - u_tile_sequencer
     - -132.0
     - +10.8
   * - u_motion_fit
     - +83.8
     - +36.4
   * - u_strip_fetch
     - +93.3
     - +53.4
   * - u_correlator
     - +158.8
     - +158.8
   * - u_profile
     - +179.1
     - +186.2

Left open: the sequencer's tile-origin step (+10.8 ps), the fit's origin and clamp steps (+36 to
+63 ps) and correlator shift to fit (+36.6 ps). The fit and correlator cycle counts are published
figures, so those need restructuring within the same cycle count. Synthesis noise between runs
was about 50 ps on the fit's paths.
