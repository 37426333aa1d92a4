=============================
Kaituna-EIS integration notes
=============================

Kaituna-EIS is a hard macro with an ISP tap on its west edge, a NoC read port on its south edge,
an encoder stream on its east edge, and its clocks, resets, test pins, register ring and interrupt
on the north edge. These notes cover what the chip needs to provide around it. Ports and registers
are specified in the Kaituna-EIS interface.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Source and users
   * - clk_core
     - 1.188 GHz (842 ps)
     - twice the 594 MHz 4K60 pixel clock. It also times the ISP tap, the NoC read port and the
       encoder stream, so those neighbours drive and sample their ports on clk_core
   * - clk_ring
     - 100 MHz
     - the SoC's register ring clock, asynchronous to clk_core

In shift mode both clocks come from their pins at 100 MHz. Both clocks must run while their
resets are asserted, because the block resets synchronously behind its reset synchronizers. The
ports are timed against the mean clock arrival at the block's port registers, with 300 ps of
external delay on the ISP tap, 420 ps on the NoC port, 380 ps on the encoder stream and 4 ns on
the ring and irq.

Resets
======

rst_core_n is also the ARESETn of the ISP tap, the NoC read port and the encoder stream, so those
neighbours reset with the core. In particular the NoC must not return data after a core reset for
reads issued before it. rst_ring_n is shared with the ring neighbours. Both are active low and
asserted asynchronously. rst_core_n must be held for at least 16 clk_core cycles and rst_ring_n for
at least 4 clk_ring cycles, with the clocks running.

At power-up we expect this order:

#. Assert both resets with both clocks running, for at least their minimum lengths.
#. Release them in any order.
#. Wait 4 clk_ring cycles after rst_ring_n rises before the first packet for the block.
#. Write the configuration and commit it (CTRL with bit 8 set and the stream enables).
#. Start the cameras. Frames that arrive before the commit has reached the core are ignored.

Either reset may later be asserted alone at any time. After a core reset the block fetches its
configuration from the ring side itself. After a ring reset software must write and commit the
configuration again, because the registers return to their reset values while the core runs on.

Shift mode
==========

For scan shift, drive test_mode = 1 and scan_en = 1, and run both clocks at 100 MHz. The block
holds its synchronized resets inactive and opens every clock gate, so the reset pins may take any
value. Hold isp_tvalid, noc_arready, noc_rvalid, enc_tready and ring_in_valid at 0. There are 16
chains from scan_in[i] to scan_out[i]. Chains 0 to 14 are clocked by clk_core and chain 15 by
clk_ring. The chain lengths come with the hand-off views.

After shift, set test_mode and scan_en to 0 and apply both resets at their minimum lengths before
any functional traffic, because the flops still hold scan data.
The commit request is not reset, since a ring reset must keep a transfer in flight, so after shift
CTRL can report a commit in flight until the core's resend handshake settles it. The scan shift
simulation saw it clear within 200 ring cycles. Poll CTRL until it is clear before the first
commit.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Ports
   * - west
     - 37
     - isp_tvalid, isp_tready, isp_tdata[31:0], isp_tdest, isp_tuser, isp_tlast
   * - south
     - 183
     - noc_arvalid, noc_arready, noc_araddr[39:0], noc_arlen[7:0], noc_rvalid, noc_rready,
       noc_rdata[127:0], noc_rresp[1:0], noc_rlast
   * - east
     - 69
     - enc_tvalid, enc_tready, enc_tdata[63:0], enc_tdest, enc_tuser, enc_tlast
   * - north
     - 105
     - clk_core, clk_ring, rst_core_n, rst_ring_n, test_mode, scan_en, scan_in[15:0],
       scan_out[15:0], ring_in_valid, ring_in_data[31:0], ring_out_valid, ring_out_data[31:0], irq

North and south pins are on M5 and west and east pins on M4. The exact coordinates are in the
LEF abstract of each revision. Every input is sized for a BUFx4_ASAP7_75t_L driver, and every
output for a 5 fF load. Routing inside the block uses M1 to M7. M8 and M9 carry the power grid,
with block pins on the top straps.

Revision B
==========

Revision B gives up a strip of about 21 um along the north edge to the ISP (21.0 um from the
synthesized cell area before scan, and fixed by the placed outline, which counts the scan flops),
which brings the block from 50% to 56% utilization at the same width. Its west, south and east pins have the coordinates of revision A.
The north pins keep their order and x coordinates and move down with the edge. Inside, revision B
is the same synthesized netlist as revision A, with only buffers, sizing and scan order changed,
so the two revisions are logically equivalent and share the interface and registers. Macros may
sit at other places.

Hand-off views
==============

For each revision the Makefile builds:

* the GDS,
* the LEF abstract, with signal pins, supply pins and obstructions,
* Liberty timing models, one file per corner,
* the gate-level netlist with scan chains,
* SPEF parasitics of the routed block,
* the SDC of each mode (func and shift).

The runs record lists the sign-off state of each revision. Timing figures rest on macro views
that are typical only, derated by 10%.

Operating rules
===============

* WARP_DELAY sets the fixed offset from capture to output. It must exceed the correction latency
  (31,611 cycles at 4K) and stay below the frame period. The reset value of
  40,000 suits 4K.
* The NoC read latency must stay below 3,356 cycles for one pixel per clock, and the design point
  is 2,000 cycles.
* The vertical blanking must be at least the minimum for the geometry and lane count, or frames
  are flagged early. At 4K60 the minimum is 31,286 cycles against 792,000 available.
* For geometries flatter than about 0.235 (height over width), software lowers ROLL_LIMIT to
  floor(2^20 asin(H / (9 W))).
* A stream whose camera stops must be disabled, or it stops the other stream too.

The derivations of these figures are in the Kaituna-EIS specification, section Budgets.
