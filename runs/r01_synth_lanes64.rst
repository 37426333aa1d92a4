r01: first synthesis at LANES = 64
==================================

Run: ``make synth`` of revision A at commit e7da420 (RTL as first written, LANES = 64), Yosys
through ORFS with ``-noabc``, an empty adder map and LVT cells.

The netlist came out far above the planned size::

    93601  3.1E+04 kaituna_eis
     4385  555.046 eis_correlator$kaituna_eis.u_correlator
      538   72.156   eis_sad_lane$kaituna_eis.u_correlator.gen_lane[1].lane
    17453 2.03E+03 eis_profile$kaituna_eis.u_profile
    15974 1.81E+03 eis_warp$kaituna_eis.u_warp
     7083  852.711 eis_motion_fit$kaituna_eis.u_motion_fit
     7034  881.405 eis_tile_sequencer$kaituna_eis.u_tile_sequencer

One SAD lane is 538 cells and the rest of the design 59,169, so every LANES setting in the allowed
range of 32 to 96 stays above the planned 50,000 instances. The profile unit (row words held in
registers, two pair copies, word caches and the 512-bit read mux), the warp (exact bilinear
interpolation of three channels at one pixel per clock) and the sequencer (pending and current
corrections of both streams) are each two to four times their estimates.

Decision: LANES = 32 (commit 4917edb), the nearest the range comes to 50,000, and the planned size
is corrected to the synthesized figure. Latency at 4K stays within the bound (31,611 cycles
against 40,000, from the bench's latency run extrapolated by the specification's goal).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Standard-cell area (um2, before scan)
   * - 64
     - 93,601
     - 11,299
   * - 32 (r03's synthesis)
     - 77,492
     - 9,256

Not checked here: timing (see r02) and the instance count after repair.
