=============================
Kaituna-EIS integration notes
=============================

Kaituna-EIS is a hard macro with an ISP tap on its west edge, a NoC read port on its south edge,
an encoder stream on its east edge, and its clocks, resets, test pins, register ring and interrupt
on the north edge. It ships in two outlines of one width. Revision A is 304.884 x 204.660 um and
revision B 304.884 x 183.060 um, and both have the same ports, registers, constraints and scan
chain lengths. These notes cover what the chip must provide around the block. Ports and registers
are specified in the Kaituna-EIS interface.

Both revisions are built from the same synthesized netlist. Both were taken through the closing
stage on their routed databases in run r19, and both have hand-off views from that run. At sign-off
in r19 both pass setup, hold and slew in both modes at every corner. Revision A has +14.5 ps of
setup at SS and +4.8 ps of hold at FF, and revision B +13.6 ps and +0.5 ps. No pin is over the
320 ps slew limit (worst 284.5 ps on revision A and 291.8 ps on revision B). Neither revision is
signed off yet, because the register skew of clk_core at typical is over the specification's 60 ps
on both (see Revision B). In r20 both revisions went through the closing stage again with a step
for early port registers, and both pass setup (+15.1 ps on revision A, +16.3 ps on revision B),
hold (+4.5 and +2.9 ps) and every port register's clock limit at sign-off. In r21 both went
through the clock trim, which swaps clock cells between LVT and SLVT after the closing stage.
Revision A's register skew is then 58.9 ps, within the budget, with +5.5 ps of setup and +1.4 ps
of hold at sign-off, and revision B's 68.2 ps, with +13.9 and +2.7 ps. In r22 revision A's whole
sign-off run on that database passed (SIGNOFF PASS). In r23 revision B went through a clock leaf
stage and a trim that also uses RVT, which brought its register skew to 59.2 ps, with +8.1 ps of
setup and +2.8 ps of hold at sign-off, and its whole sign-off run is open only on the frozen
check's tool row. The models committed in views/eis_a are from r21's database, which r22 signed
off unchanged, those in views/eis_b from r23's, and the figures below are r19's unless marked.

All of these runs were made on the netlist of the RTL before commit 07b900e, whose outlines were
304.236 x 205.200 um and 304.236 x 183.600 um. The current RTL fixes a frame pair that a stopped
camera kept open, and its netlist is slightly larger, so the outlines and the pin coordinates
below are those of its floorplan (run r24). Its layout is not closed yet, and the committed views
are still those of the earlier netlist.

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
a core reset for reads requested before it. The ring neighbours take rst_ring_n too. Either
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

Every port is timed against the mean clock arrival over the block's registers of its clock.
Every register on a port path must be clocked within 5% of the period of that mean (42.1 ps
for clk_core, 500 ps for clk_ring). The top must clock the neighbours' port registers at that same
time. Its tree must therefore reach the block's clock pin earlier than those registers by the
insertion delay below, as for any macro pin with an insertion delay. A difference comes out of one
side's budget, setup on one side of the interface and hold on the other. Sign-off's clocks check
measured these means in r19 on each revision's closing-stage database and extraction, with the
functional constraints (shift mode gives the same figures):

.. list-table:: Mean register clock arrival after the block's clock pin (r19)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Corner
     - A clk_core (ps)
     - A clk_ring (ps)
     - B clk_core (ps)
     - B clk_ring (ps)
   * - SS 0.63 V 100 C
     - 452.1
     - 190.3
     - 435.8
     - 187.5
   * - TT 0.70 V 25 C
     - 339.5
     - 140.6
     - 327.6
     - 138.7
   * - FF 0.77 V 0 C
     - 274.9
     - 112.8
     - 265.9
     - 111.1

The reference is the mean of the corner that the top analyses, the SS mean for setup and the FF
mean for hold. A top that balances its tree at one corner should balance to the TT mean, the
corner at which the block's own skew is budgeted. The Liberty models also carry the block's
insertion range on both clock pins as min_clock_tree_path and max_clock_tree_path. The top should
balance to the mean, not to the ends of that range.

On revision B every clk_core port register was within the limit in r19, the farthest 31.7 ps from
the mean at SS (25.8 ps at TT and 22.2 ps at FF). On revision A, r19 found one of the 292
clk_core port registers 45.2 ps before the mean at SS, over the 42.1 ps limit
(``u_profile/g_stream[0].left_row[11][12]``, the first flop of scan chain 14). The closing stage
now gives such a register a clock buffer of its own, and in r20 revision A's farthest port
register was 29.1 ps from the mean at SS (17.2 ps at TT and 15.2 ps at FF) and revision B's
31.8 ps at SS.

Timing models
=============

There is one Liberty file per corner, kaituna_eis_SS.lib, kaituna_eis_TT.lib and
kaituna_eis_FF.lib, each holding the cell kaituna_eis in a library of the same name, with VDD and
VSS as pg_pin groups. A top uses the SS model for setup, the FF model for hold and the TT model for
reference figures at typical. Each is written in an OpenROAD session of its own, because with
several corners loaded the fast model took the slow corner's clock-to-output. They are written from
the routed SPEF and a copy of the functional constraints without set_driving_cell (written beside
them as kaituna_eis_views_SS.sdc and so on), because the model counts an input's driving cell into
every arc, the clock's too, which moved checks and clock-to-output by 6 to 9 ps at TT. The models
are functional mode only. There is none for shift.

The models hold no derate and no port delay or load, so the top applies its own. It applies its
5% OCV, early and late, to the block's arcs as to any cell, and its own port delays and loads. The
block's own sign-off derates the SRAM macros by 10%, because they have typical views only, but that
derate does not reach the models. No port path touches a macro in functional mode, so every arc is
built from standard cells and wires. We checked this on r11's final database, which has no path
from an input to a macro pin and none from a macro output to an output, and have not checked it
again on the r19 databases. The block's insertion delay is inside every arc, so a top that times
the models with propagated clocks sees the block's own clock arrival.

The committed models of both revisions (views/eis_a and views/eis_b) were written in r20 from the
closing stage's database, whose setup and hold pass at every corner, and read back by the views
check and compared by sign-off's rebuilt check. The ranges below are r19's. In r19 the views check read
back the LEF abstract and all three models of each revision, with every port and its direction,
setup, hold and clock-to-output arcs on both clocks, and clock-to-output ordered FF below TT below
SS on all 146 outputs. The rising clock-to-output at the smallest load of each table is:

.. list-table:: Clock-to-output range over the 146 outputs, r19 models
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Revision A (ps)
     - Revision B (ps)
   * - SS 0.63 V 100 C
     - 269.6 to 770.1
     - 278.1 to 769.8
   * - TT 0.70 V 25 C
     - 197.4 to 593.4
     - 203.2 to 597.2
   * - FF 0.77 V 0 C
     - 156.1 to 493.1
     - 160.8 to 501.3

The ring outputs and irq are the fastest and the scan outputs the slowest. Note that the macro
timing rests on typical views, so its figures are estimates.

Pins
====

Every signal pin sits on the die edge, 0.192 um deep and 0.024 um wide. Pins are 0.384 um apart
along the edge, with 1.92 um between some groups. Revision A's pin table, flow/pins_a.csv, lists
every pin's box and layer, generated from revision A's final database (written again in r18 for the
narrower die). The ranges below are the outer edges of the first and last pin.

.. list-table:: Signal pins (r19)
   :header-rows: 1
   :widths: 8 7 6 20 20 39

   * - Edge
     - Layer
     - Pins
     - Revision A (um)
     - Revision B (um)
     - Ports
   * - west
     - M4
     - 37
     - x = 0, y = 84.096 to 99.480
     - as revision A
     - isp_tvalid, isp_tready, isp_tdata[31:0], isp_tdest, isp_tuser, isp_tlast
   * - south
     - M5
     - 183
     - y = 0, x = 114.432 to 190.488
     - as revision A
     - noc_arvalid, noc_arready, noc_araddr[39:0], noc_arlen[7:0], noc_rvalid, noc_rready,
       noc_rdata[127:0], noc_rresp[1:0], noc_rlast
   * - east
     - M4
     - 69
     - x = 304.884, y = 70.176 to 97.848
     - as revision A
     - enc_tvalid, enc_tready, enc_tdata[63:0], enc_tdest, enc_tuser, enc_tlast
   * - north
     - M5
     - 105
     - y = 204.660, x = 238.944 to 292.728
     - y = 183.060, x = 238.944 to 292.728
     - clk_core, clk_ring, rst_core_n, rst_ring_n, test_mode, scan_en, scan_in[15:0],
       scan_out[15:0], ring_in_valid, ring_in_data[31:0], ring_out_valid, ring_out_data[31:0],
       irq

Revision B's core runs from 2.160 to 180.900 um in y. Its west, south and east pins have the boxes
and layers of revision A's table, and its north pins have revision A's order, layer and x
coordinates on the lowered edge. On the current netlist the floorplan check of revision B's
placement found this against the table written from revision A's placement (r24). Three checks on
the r19 closing-stage databases of the earlier netlist confirmed it:

* The floorplan check found every west, south and east pin of revision B as in flow/pins_a.csv and
  the north pins in order on the lowered edge. ``make pin-table-compare`` found the table equal to
  the one written from revision A's database.
* Sign-off's equiv check proved revision B's final netlist equal to revision A's synthesized
  netlist, with the same port bits, the same outputs, the same next state, clock and reset on all
  10,597 registers and the same 2,260 macro inputs. It compares with scan_en = 0 and leaves the
  scan outputs out.
* Sign-off's frozen check against revision A's closing-stage database found no change in the pin
  order. Its logic item stays open as a 'tool:' row of the sign-off's pending list. It counts
  10,451 changes, and all of them are scan-input connections, because revision B's chains are
  stitched by location in its own outline. The scan shift simulation stands in for the chain
  order.

The LEF abstract blocks M1 to M9 over the whole outline outside the pins, so the top can't route
over the block below the Pad layer. Signals inside the block use M2 to M7 on both revisions (r19).

Power grid
==========

The block's supply pins are its M9 straps. M8 carries the block's own straps and is blocked to
the top.

.. list-table:: Supply straps (r19)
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
       x = 6.72 um, running from y = 2.151 um to y = 181.449 um in revision B, and to
       y = 203.049 um (VDD) and 203.840 um (VSS) in revision A
   * - M8
     - horizontal
     - inside only
     - 1.6 um wide at an 8.64 um pitch, VSS from y = 3.52 um and VDD from y = 6.72 um, joined
       by vias to the M9 straps of their net

The block's static drop is measured with each net held at its supply on every M9 strap, so the
top must feed every strap, from the Pad layer through V9 or with M9 straps laid over them. The
SoC's own drop to those straps adds to the block's. The block's share of the SoC's IR budget is
its own limit, 3% of the 0.7 V supply (21 mV) on each rail, so the SoC's grid must hold its drop
to the straps within the SoC's budget less 21 mV.

.. list-table:: Static IR drop at sign-off (r19)
   :header-rows: 1
   :widths: 16 26 26 32

   * - Revision
     - VDD
     - VSS
     - Power
   * - A
     - 1.41% (9.86 mV)
     - 1.09% (7.62 mV)
     - not measured in r19
   * - B
     - 1.74% (12.2 mV)
     - 1.56% (11 mV)
     - 161.4 mW (workload at TT)

Revision B has the same grid and holds the same netlist in a core about 11% smaller (53,769
against 60,247 um2, r19).

Scan
====

There are 16 chains from scan_in[i] to scan_out[i], stitched by location after placement. Each
chain stays in one clock domain. Every scan flop shifts through its QN output, so scan_out
is scan_in inverted on the chains of odd length.

.. list-table:: Scan chains (r19)
   :header-rows: 1
   :widths: 34 14 13 13 26

   * - Chains
     - Clock
     - A flops each
     - B flops each
     - scan_out against scan_in
   * - 0, 2, 5, 7, 10, 12
     - clk_core
     - 655
     - 655
     - inverted
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - clk_core
     - 656
     - 656
     - not inverted
   * - 15
     - clk_ring
     - 752
     - 752
     - not inverted
   * - all 16
     -
     - 10,586
     - 10,586
     -

Revision B stitches its chains in its own outline, so the flops of each chain and their order
differ from revision A's. The order of every chain, from scan_in at position 0, is in
scan_chains.txt beside each revision's netlist (build/eis_a/results/asap7/kaituna_eis/base and
the same folder under build/eis_b).

For shift, drive test_mode = 1 and scan_en = 1 and run both clocks at 100 MHz. test_mode opens
every clock gate and holds the synchronized resets inactive, so the reset pins may take any value,
and scan_en selects the scan input of every flop. Hold isp_tvalid, noc_arready, noc_rvalid,
enc_tready and ring_in_valid at 0. In functional mode both test pins must be 0. Only shift is
constrained. A capture cycle (test_mode = 1 with scan_en = 0) has no mode of its own and is not
timed. In r19 shift mode had +665.6 ps of setup at SS on revision A and +633.7 ps on revision B,
and hold passes in both modes at every corner on both revisions.

After shift, set test_mode and scan_en to 0 and apply both resets at their minimum lengths before
any functional traffic, because the flops still hold scan data. The commit request is not reset,
since a ring reset must keep a transfer in flight, so after shift CTRL can report a commit in
flight until the core's resend handshake settles it. Poll CTRL until bit 8 reads 0 before the
first commit. The scan shift simulation shifts every chain, applies both resets, reads every
register at its reset value after an idle frame pair at 256 x 16 and then checks a frame pair
against the model. It passed on both revisions' closing-stage databases in r19.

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
50% to 56% utilization at the same width. By the specification's measure (the synthesized,
scan-inserted netlist's cells and macros over the core) it is at 56.01% in r19, and its
closing-stage database holds 58.26% with the tree's and the repairs' cells. It is built from
revision A's synthesized netlist, with only buffers, sizing and scan order changed, so it has
revision A's interface, registers, constraints and chain lengths. Its macros may sit at other
places, and its clock tree keeps every clock wire out of the profile row.

After its closing stage in r19 revision B has +13.6 ps of setup at SS. After its clock trim in
r21 its register skew of clk_core at typical was 68.2 ps (revision A 58.9 ps), over the 60 ps of
the specification, section Clock trees. In r23 one register moved from a branch net to a leaf net
and a trim with RVT brought it to 59.2 ps. Revision B's netlist then holds RVT cells, 109 clock
cells and two registers, so its Liberty models and GDS need the ASAP7 RVT libraries as well as LVT
and SLVT. Revision B is not signed off while the frozen check's logic item is a tool row.

Hand-off views
==============

For each revision the Makefile builds:

* the GDS,
* the LEF abstract, with signal pins, supply pins and obstructions,
* Liberty timing models, one file per corner,
* the gate-level netlist with scan chains,
* SPEF parasitics of the routed block,
* the SDC of each mode (func and shift) for each corner (SS, TT and FF).

Both revisions' views were written from their trimmed databases, one corner in each session, and
read back by the views check in r26 (revision A) and r27 (revision B), which also failed on each
of its three planted faults. They are committed in views/eis_a and views/eis_b. Sign-off's
rebuilt check found the committed views equal to those rebuilt from the databases (revision A in
r26, revision B in r27). Revision B's LEF abstract also blocks the RVT implant layers.

``make views`` collects the views with the GDS, netlist, SPEF and mode SDCs in build/eis_a/handoff,
and ``make views CONFIG=flow/eis_b.mk BUILD=build/eis_b`` does so for revision B in
build/eis_b/handoff. The flow's own mode constraints take each port budget from the register
clock pin nearest the layout's mean clock arrival, through sign-off's SDC procedures. The hand-off
SDCs (kaituna_eis_MODE_CORNER.sdc) name that pin instead, as it was chosen at each corner with the
routed extraction, and need no procedure: each was read back in a session without them and gave
the same worst setup and hold slack as the flow's constraints. A top that times the block by its
Liberty models replaces these port budgets with its own. The run records of r26 (revision A) and
r27 (revision B) give the sign-off state of each revision.

Operating rules
===============

* WARP_DELAY sets the fixed offset from capture to output. It must exceed the correction latency
  (31,611 cycles at 4K) and stay below the frame period. The reset value of 40,000 suits 4K.
* The NoC read latency must be at most 3,328 cycles for one pixel per clock, and the design point
  is 2,000 cycles.
* The vertical blanking must be at least the minimum for the geometry and lane count, or frames
  are flagged early. At 4K60 the minimum is 31,286 cycles against 792,000 available.
* For geometries flatter than about 0.235 (height over width), software lowers ROLL_LIMIT to
  floor(2^20 asin(H / (9 W))).
* A stream whose camera stops must be disabled, or it stops the other stream too.

The derivations of these figures are in the Kaituna-EIS specification, section Budgets.
