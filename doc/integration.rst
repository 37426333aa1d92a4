=============================
Kaituna-EIS integration notes
=============================

Kaituna-EIS is a hard macro with an ISP tap on its west edge, a NoC read port on its south edge,
an encoder stream on its east edge, and its clocks, resets, test pins, register ring and interrupt
on the north edge. It ships in two outlines of one width. Revision A is 304.884 x 205.200 um and
revision B 304.884 x 183.600 um, and both have the same ports, registers, constraints and scan
chain lengths. These notes cover what the chip must provide around the block. Ports and registers
are specified in the Kaituna-EIS interface.

Revision A is routed to GDS, closed by the closing stage and has its hand-off views (run r17,
with the clock balance at global route; earlier figures below name r11 or r14, whose tree was
not balanced, and hold for r17 only where it did not change them). Revision B went through its
closing stage in r17 on r16's database and has its views, but misses setup and slew on the
profile unit's select fan-out, so most figures below are given for revision A alone.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Clock
     - func
     - shift
     - Source and users
   * - clk_core
     - 1.188 GHz (842 ps)
     - 100 MHz
     - twice the 594 MHz 4K60 pixel clock. It also times the ISP tap, the NoC read port and the
       encoder stream, so those neighbours drive and sample their ports on clk_core
   * - clk_ring
     - 100 MHz
     - 100 MHz
     - the SoC's register ring clock, asynchronous to clk_core

In shift mode both clocks come from their own pins. Both clocks must run while their resets are
asserted, because the block resets synchronously behind its reset synchronizers.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - What it clears
   * - rst_core_n
     - 16 clk_core cycles (13.5 ns)
     - every pipeline and the three AXI interfaces. The next frame of each stream is the first
       after reset, and core-side error events not yet in a snapshot are lost. The ring
       registers keep their values
   * - rst_ring_n
     - 4 clk_ring cycles (40 ns)
     - every register, STATUS, irq and a queued commit, and ring_out_valid is 0. The core keeps
       its committed configuration and keeps running. A commit in flight completes

Both resets are active low, asserted asynchronously and released through a synchronizer in their
own domain. rst_core_n is also the ARESETn of the ISP tap, the NoC read port and the encoder
stream, so those neighbours reset with the core. In particular the NoC must not return data after
a core reset for reads issued before it. The ring neighbours take rst_ring_n too. Either
reset may be asserted at any time, alone or with the other.

At power-up we expect this order:

#. Assert both resets with both clocks running, for at least their minimum lengths.
#. Release them in any order.
#. Wait 4 clk_ring cycles after rst_ring_n rises before the first packet for the block.
#. Write the configuration and commit it (CTRL with bit 8 set and the stream enables).
#. Start the cameras. Frames that arrive before the commit has reached the core are ignored.

After a core reset alone the block fetches its configuration from the ring side itself. After a
ring reset alone software must write and commit the configuration again, because the registers
return to their reset values while the core runs on.

Port budgets
============

The external delays below are the maximum. Every minimum is 0 against the same reference.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 48

   * - Ports
     - Clock
     - External delay
     - Inside the block
   * - ISP tap (isp_*)
     - clk_core
     - 300 ps
     - inputs registered at the edge, isp_tready from a flop
   * - NoC read port (noc_*)
     - clk_core
     - 420 ps
     - inputs and outputs registered
   * - Encoder stream (enc_*)
     - clk_core
     - 380 ps
     - enc_tready drives only the skid buffer, outputs from flops
   * - ring_in_*, ring_out_*, irq
     - clk_ring
     - 4 ns
     - ring node registers, irq from a flop
   * - scan_in[14:0], scan_out[14:0]
     - clk_core
     - 421 ps
     - first and last flop of each chain
   * - scan_in[15], scan_out[15]
     - clk_ring
     - 421 ps
     - first and last flop of chain 15

In shift mode every port has 4 ns against its own clock at 10 ns. test_mode and scan_en are held
static in each mode. rst_core_n and rst_ring_n have no relation to either clock, and the block
bounds only its own wire from the pin to the synchronizer. Every input is timed with a
BUFx4_ASAP7_75t_L driver, and every output with a 5 fF load.

Clock arrival
-------------

Every port is timed against the mean clock arrival over the block's registers of its clock, and
every register on a port path is clocked within 42 ps (5% of the period) of that mean (28 ps in
r11). The top must clock the neighbours' port registers at that same time. Its tree must
therefore reach the block's clock pin earlier than those registers by the insertion delay below,
as for any macro pin with an insertion delay. A difference comes out of one side's budget, setup
on one side of the interface and hold on the other. We read these means from r11's final database
and SPEF with the functional constraints, over 9,809 clk_core and 758 clk_ring registers:

.. list-table:: Mean register clock arrival after the block's clock pin, revision A (r11)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - clk_core (ps)
     - clk_ring (ps)
   * - SS 0.63 V 100 C
     - 348.4
     - 185.5
   * - TT 0.70 V 25 C
     - 264.4
     - 137.3
   * - FF 0.77 V 0 C
     - 217.5
     - 110.1

The Liberty models also carry the block's insertion range on both clock pins as
min_clock_tree_path and max_clock_tree_path. The top should balance to the mean above, not to the
ends of that range. Revision B's insertion delays are not measured yet.

Timing models
=============

There is one Liberty file per corner, kaituna_eis_SS.lib, kaituna_eis_TT.lib and
kaituna_eis_FF.lib, each holding the cell kaituna_eis in a library of the same name, with VDD and
VSS as pg_pin groups. Each is written in an OpenROAD session of its own, because with several
corners loaded the fast model took the slow corner's clock-to-output. They are written from the
routed SPEF and a copy of the functional constraints without set_driving_cell (written beside
them as kaituna_eis_views_SS.sdc and so on), because the model counts an input's driving cell
into every arc, the clock's too, which moved checks and clock-to-output by 6 to 9 ps at TT. The
models are functional mode only. There is none for shift.

The models hold no derate and no port delay or load. The top applies its own 5% OCV, early and
late, to the block's arcs as to any cell. The block's own sign-off derates the SRAM macros by 10%,
because they have typical views only, but that derate does not reach the models. No port path
touches a macro in functional mode, so every arc is built from standard cells and wires. We
checked this on r11's final database, which has no path from an input to a macro pin and none
from a macro output to an output. The block's insertion delay is inside every arc, so a top that
times the models with propagated clocks sees the block's own clock arrival.

In r11 the views check read back the LEF abstract and all three models, with every port and its
direction, setup, hold and clock-to-output arcs on both clocks, and clock-to-output ordered FF
below TT below SS on all 146 outputs (FF 160.5 to 426.9 ps, TT 203.9 to 517.7 ps, SS 279.5 to
678.2 ps). The committed models (views/eis_a) were written in r17 from the closing stage's database,
whose setup and hold pass at every corner (+16.6 ps setup at SS, +3.9 ps hold at FF); the
clock-to-output ranges above are r11's and were not read again in r17. Note that
the macro timing rests on typical views, so its figures are estimates.

Pins
====

Every signal pin sits on the die edge, 0.192 um deep and 0.024 um wide. Pins are 0.384 um apart
along the edge, with 1.92 um gaps between some groups. Revision A's pin table, flow/pins_a.csv,
lists every pin's box and layer, generated from revision A's final database (r11). The ranges
below are the outer edges of the first and last pin.

.. list-table:: Signal pins of revision A (r11)
   :header-rows: 1
   :widths: 10 8 8 26 48

   * - Edge
     - Layer
     - Pins
     - Range along the edge (um)
     - Ports
   * - west
     - M4
     - 37
     - y = 85.200 to 100.584
     - isp_tvalid, isp_tready, isp_tdata[31:0], isp_tdest, isp_tuser, isp_tlast
   * - south
     - M5
     - 183
     - x = 114.432 to 190.488
     - noc_arvalid, noc_arready, noc_araddr[39:0], noc_arlen[7:0], noc_rvalid, noc_rready,
       noc_rdata[127:0], noc_rresp[1:0], noc_rlast
   * - east
     - M4
     - 69
     - y = 70.176 to 97.848
     - enc_tvalid, enc_tready, enc_tdata[63:0], enc_tdest, enc_tuser, enc_tlast
   * - north
     - M5
     - 105
     - x = 238.944 to 292.728
     - clk_core, clk_ring, rst_core_n, rst_ring_n, test_mode, scan_en, scan_in[15:0],
       scan_out[15:0], ring_in_valid, ring_in_data[31:0], ring_out_valid, ring_out_data[31:0],
       irq

Revision A's north edge is at y = 205.200 um. Revision B's die is 304.884 x 183.600 um, with its
core from 2.160 to 181.440 um in y, and its north edge at y = 183.600 um. Its west, south and east
pins have exactly the boxes and layers of revision A's table, and its north pins have revision
A's order, layer and x coordinates on the lowered edge. We compared revision B's routed
database (r15, final stage) with flow/pins_a.csv for all 394 pins, and the sign-off run of the
same database found the pin order equal to revision A's final database and revision B's netlist
equivalent to revision A's synthesized netlist. Revision B has no LEF abstract yet.

The LEF abstract blocks M1 to M9 over the whole outline outside the pins, so the top can't route
over the block below the Pad layer. Signals inside the block use M2 to M7.

Power grid
==========

The block's supply pins are its M9 straps. M8 carries the block's own straps and is blocked to
the top.

.. list-table:: Supply straps of revision A (r11)
   :header-rows: 1
   :widths: 10 14 14 62

   * - Layer
     - Direction
     - Role
     - Straps
   * - M9
     - vertical
     - VDD and VSS pins
     - 35 of each net, 1.6 um wide at an 8.64 um pitch, VSS from x = 3.52 um and VDD from
       x = 6.72 um, running from y = 2.151 um to the core's top edge
   * - M8
     - horizontal
     - inside only
     - 1.6 um wide at an 8.64 um pitch, VSS from y = 3.52 um and VDD from y = 6.72 um, joined
       by vias to the M9 straps of their net

Revision B has the same M9 straps at the same x coordinates, ending at its core's top edge
(y = 181.449 um, r12, before detailed routing).

The block's static drop is measured with each net held at its supply on every M9 strap, so the
top must feed every strap, from the Pad layer through V9 or with M9 straps laid over them. The
SoC's own drop to those straps adds to the block's. The block's share of the SoC's IR budget is
its own limit, 3% of the 0.7 V supply (21 mV) on each rail, so the SoC's grid must hold its drop
to the straps within the SoC's budget less 21 mV. In r11 the block dropped 1.26% on VDD (8.8 mV)
and 1.08% on VSS (7.6 mV) at 160.6 mW. Revision B's routed final stage dropped 1.81% (12.7 mV) on
its worst rail at 160.9 mW (r15). Its grid has the same pitches, and it holds the same netlist in
a core about 11% smaller.

Scan
====

There are 16 chains from scan_in[i] to scan_out[i], stitched by location after placement. Each
chain stays in one clock domain. Every scan flop shifts through its QN output, so scan_out
is scan_in inverted on the chains of odd length.

.. list-table:: Scan chains, revision A (r11, placed in r09) and revision B (r12, placed in r10)
   :header-rows: 1
   :widths: 36 14 20 30

   * - Chains
     - Clock
     - Flops each
     - scan_out against scan_in
   * - 0, 2, 5, 7, 10, 12
     - clk_core
     - 653
     - inverted
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - clk_core
     - 654
     - not inverted
   * - 15
     - clk_ring
     - 752
     - not inverted

Both revisions have these lengths, 10,556 flops in all, but revision B stitches them in its own
outline, so its chain order differs from revision A's. The order of every chain, from scan_in at
position 0, is in scan_chains.txt beside each revision's netlist.

For shift, drive test_mode = 1 and scan_en = 1 and run both clocks at 100 MHz. test_mode opens
every clock gate and holds the synchronized resets inactive, so the reset pins may take any value,
and scan_en selects the scan input of every flop. Hold isp_tvalid, noc_arready, noc_rvalid,
enc_tready and ring_in_valid at 0. In functional mode both test pins must be 0. Only shift is
constrained. A capture cycle (test_mode = 1 with scan_en = 0) has no mode of its own and is not
timed. In r11 shift mode had +671 ps of setup at SS and the same hold misses at FF as functional
mode; after the closing stage (r14, and r17 with the balanced tree) hold passes in both modes at every corner.

After shift, set test_mode and scan_en to 0 and apply both resets at their minimum lengths before
any functional traffic, because the flops still hold scan data. The commit request is not reset,
since a ring reset must keep a transfer in flight, so after shift CTRL can report a commit in
flight until the core's resend handshake settles it. Poll CTRL until bit 8 reads 0 before the
first commit. The scan shift simulation on r11's routed netlist, which shifts every chain and then
applies both resets, found CTRL clear at its first read after an idle frame pair at 256 x 16.

Register ring
=============

The block is one node of the SoC's register ring, with node id 0x15. It passes every beat from
ring_in to ring_out one clk_ring cycle later and executes the packets addressed to it, so it adds
one cycle to the ring's loop. A packet is a header beat and a data beat in consecutive cycles.
The ring ports have 4 ns of external delay at 10 ns, and ring_out_valid, ring_out_data and irq
come from flops. irq is a level, the OR of the unmasked STATUS bits.

During a ring reset ring_out_valid is 0. A packet whose header arrives in the 4 clk_ring cycles
after rst_ring_n rises is dropped without being passed on, so the ring master must not expect it
back. The packet format and the registers are in the Kaituna-EIS interface, sections Register
ring and Registers.

Revision B
==========

Revision B gives a strip of 21.6 um along the north edge to the ISP, which brings the block from
50% to 56% utilization at the same width (55.92% placed, r10). It is built from revision A's
synthesized netlist, with only buffers, sizing and scan order changed, so it has revision A's
interface, registers, constraints and chain lengths. Its macros may sit at other places. It has
been routed again in r16 with a tree that keeps every clock wire out of the profile row, and
closed in r17: 116.9 ps of register skew at typical after the closing stage (r15: 299.8 ps), and
the port registers within the 42 ps of the mean at every corner by sign-off's clocks check. Its
views (views/eis_b) come from that database, which misses setup by 30.3 ps at SS on 31 endpoints
and one output by 5.9 ps, so its models carry those paths as they are; its insertion delays are
not given here.

Hand-off views
==============

For each revision the Makefile builds:

* the GDS,
* the LEF abstract, with signal pins, supply pins and obstructions,
* Liberty timing models, one file per corner,
* the gate-level netlist with scan chains,
* SPEF parasitics of the routed block,
* the SDC of each mode (func and shift).

Revision A's views were written and read back in r17 and are committed in views/eis_a; `make
views` collects them with the GDS, netlist, SPEF and mode SDCs in build/eis_a/handoff. The mode
SDCs source sign-off's helper for the mean clock arrival (/opt/signoff/sdc.tcl), which the top
must replace with its own latency. Revision B's views were written in r17 and are committed in
views/eis_b (CONFIG=flow/eis_b.mk builds them in build/eis_b/handoff). The runs record
lists the sign-off state of each revision.

Operating rules
===============

* WARP_DELAY sets the fixed offset from capture to output. It must exceed the correction latency
  (31,611 cycles at 4K) and stay below the frame period. The reset value of 40,000 suits 4K.
* The NoC read latency must stay below 3,356 cycles for one pixel per clock, and the design point
  is 2,000 cycles.
* The vertical blanking must be at least the minimum for the geometry and lane count, or frames
  are flagged early. At 4K60 the minimum is 31,286 cycles against 792,000 available.
* For geometries flatter than about 0.235 (height over width), software lowers ROLL_LIMIT to
  floor(2^20 asin(H / (9 W))).
* A stream whose camera stops must be disabled, or it stops the other stream too.

The derivations of these figures are in the Kaituna-EIS specification, section Budgets.
