# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

![Revision A after detailed routing](runs/img/r11_route_a.png)

Revision A after detailed routing (run r11), signal metals M2 to M7: the four profile macros
along the north edge, the bank groups of the two streams along the south edge, and the logic
between them.

## Status

Revision A is routed to GDS with no router violation, with its LEF abstract and Liberty models,
and has had its fourth whole `signoff run` in both modes (r11). Every check passes except timing
and slew, whose misses stand in signoff/pending with their figures: setup -30.8 ps at 5
endpoints, hold -11.7 ps at the fast corner (36 endpoints) and 3 pins over the slew limit.
`make signoff` has run end to end from a clean checkout (r09, 2 h 29 min). Revision B gets
through global route with no overflow and hold met, and misses setup there by 48.6 ps (r12).
Nothing is signed off.

The figures below come from run r11: synthesis, floorplan and placement of commit 79826c3 (r09),
clock tree to GDS at commit a6de45b, sign-off at commit 0165846, unless a row names another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | -30.8 ps (5 endpoints, warp unit's parked samples) | r11 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | met at SS and TT; -11.7 ps at FF (36 endpoints, strip fetch into a luma macro's wd_in) | r11 sign-off |
| Clock-pin slew at typical | at most 60 ps | 23.4 ps | r11 clock report |
| Port registers from the mean clock arrival | at most 5% of the period (42 ps) | 28 ps | r11 sign-off (clocks) |
| Register skew and insertion, clk_core, typical | reported | insertion 228 to 340 ps (mean 264), skew 113 ps | r11 clock report |
| Macro clocks against the registers, typical | reported | macro mean 8.4 ps after the register mean (240 to 316 ps) | r11 clock report |
| Slew at every pin | at most 320 ps | 3 pins over at SS (worst 351 ps), 2 at FF | r11 sign-off |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | r11 sign-off (bench) |
| Correction latency at 4K | at most 40,000 cycles | 31,611 (2,971 at 136 entries, 7,051 at 544, extrapolated) | r11 sign-off (goals) |
| Size | about 50,000 instances (locked limit 100,000 cells) | 78,093 synthesized cells; 83,151 standard cells after global route | r09, r11 |
| Utilization, revision A | 50% | 51.36% routed | r11 |
| Utilization, revision B | 56% | 55.92% placed, 57.97% after global route | r12 |
| Outline | 1.5 : 1 | A: 300.6 x 200.9 um core; B: 300.6 x 179.3 um | r11, r12 |
| SLVT share | at most 28% of instances | 1.5% routed | r11 |
| Pin sides and revision B's pins | ISP west, NoC south, encoder east, the rest north; B's west, south and east pins at A's coordinates | all on their sides; B's pins equal A's | r11, r12 |
| Signal routing M1 to M7, M8 and M9 power only | | no signal wire above M7 | r11 sign-off |
| DRC, LVS, router violations | none | DRC pass (258 rules), LVS pass, 0 router violations | r11 sign-off |
| Static IR drop | at most 3% per rail | 1.26% VDD, 1.08% VSS at 160.6 mW | r11 sign-off |
| RTL against the routed netlist (rtl check) | every register proved | every register (10,837 proved, 28 by random runs), output and macro input | r11 sign-off |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | r11 sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | r11 sign-off |
| Hand-off views | LEF abstract, Liberty at SS, TT and FF | written and read back by the views check | r11 |

The figures of each run are in [runs/](runs/index.rst).

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes in doc/, and the bit-exact
  reference model in model/.
- Full-size RTL in rtl/ (LANES = 32) and the self-checking testbench in tb/: all twelve runs pass,
  with 100% line and branch coverage. The RTL is proposed for freeze at commit c20cbf5. Its two
  changes since fe4d921 answer the rtl check: the tile sequencer registered terms whose bits were
  partly constant, which synthesis turned into constants while the RTL's copies start arbitrary
  (r07), and the motion fit loaded its count from a constant case, which synthesis built as a
  table with a register of its own (r08). The rtl check proves every register of the routed
  netlist since r09.
- Constraints for func and shift, and the flow's own constraints with the test controls free;
  the flow of revision A through placement, clock tree, global route, detailed route, GDS and
  hand-off views (LEF abstract, Liberty at SS, TT and FF), with our own synthesis script,
  floorplan, power grid, scan, clock tree (SRAM branches, late and early leaves, port-register
  branches), repair and ECO hooks.
- `make signoff` from a clean checkout (r09): revision A to GDS, the whole sign-off run and our
  own checks, revision B beside it.
- Scan: 16 chains stitched by location, each in one clock domain, every scan pin buffered, and
  the scan shift simulation through every chain, ending with both resets and a frame pair
  (`make scan-shift`), passing on the placed and the routed netlist.
- Static IR drop within 3%, port skew within 42 ps, DRC, LVS and routing clean (r11).
- Revision B's floorplan: a channel of rows between the two profile pairs lets global route
  legalize every repair buffer (r10), and the outline and pins equal revision A's (r12). The
  floorplan check compares revision B with revision A's committed pin table, so it needs no
  build of revision A: the core's width and south edge, every west, south and east pin's box and
  layer, and the order and layer of the north pins on the lowered edge.
- The project's own checks, each seen to fail on a faulty input: the four-state reset
  simulation, the floorplan, utilization, SLVT, pin and scan check (for revision B also on one
  ISP pin shifted and two scan inputs swapped), the pin table comparison, the clock report, the scan
  shift simulation and the views check.

Open (each in signoff/pending or the run records):

- Timing on revision A after routing (r11): setup -30.8 ps at 5 endpoints, on a path from the
  warp unit's gated registers into its parked samples, whose launch clock arrives 37 ps after the
  capture clock once the wires are extracted, through a select net of 102 loads. Hold -11.7 ps at
  the fast corner (36 endpoints, macro write data). 3 pins over the slew limit at the slow corner.
  The clock tree is balanced with placement parasitics, and the register tree and the gated
  trees drift apart by up to 70 ps by global route; balancing again after global route, or an
  ECO on the routed database, is the next step. `make eco` is not yet a closing step (r08).
- Revision B misses setup at global route by 48.6 ps (r12, the profile cache path of revision A
  at a denser row) and has not been routed. Its sign-off configuration compares it with revision
  A: equiv with revision A's synthesized netlist, and [frozen] (logic and pin order) with revision
  A's final database. Tried on revision B's placed database against r11's, equiv and the pin
  order pass, and frozen's logic item fails with 10,407 changes, which are exactly the 10,391
  flops whose scan input comes from another flop than in revision A and the 16 scan outputs. The
  chains are stitched by location in each outline, which the specification allows, and the frozen
  check has no way to accept that short of listing every one of those flops.
- Two surviving mutants (correlator `drain_stream`, sequencer `fit_keep[1]`), which change no
  output for any input; the reasons are in the specification.
- The design is about 55% above the planned 50,000 instances at the smallest lane count.
- CI takes about 36 to 41 minutes, against an aim of 20: placement and the scan shift simulation are
  most of it.
- The flow's check_antennas after detailed routing is replaced by a note, because no layer of
  ASAP7's technology LEF has an antenna rule; sign-off's antenna check is not applicable for the
  same reason.

## Using it

The test command is `make ci`, which CI runs through `.ci/run`. It runs signoff's lock, design,
bench, coverage and mutant checks on the RTL, the four-state reset simulation and its fault, the
flow of revision A through placement (synthesis, floorplan, placement; the placement stage fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, the floorplan check with its
faults, and the scan shift simulation on the placed netlist with its faults.

`make signoff` rebuilds revision A to GDS and its hand-off views, and revision B through global
route on 4 threads beside it, from a clean checkout. Revision A's synthesis runs first, because
revision B starts from its netlist. It then runs `signoff run
signoff/eis_a.toml` and our own checks on the routed database (the floorplan check, the clock
report, the scan shift simulation, the four-state reset simulation) and fails if any step
fails. It took 2 h 29 min on 15 cores in r09 (before the views were added). Note that a stage
target run in a build folder whose inputs have changed rebuilds every
later stage there.

Stage targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `views`
(LEF abstract and a Liberty model for SS, TT and FF, read back by `scripts/check_views.tcl`),
`eco`, `layout-image`, `congestion` and `image`; `CONFIG=flow/eis_b.mk BUILD=build/eis_b` selects
revision B. Revision B has no synthesis of its own: its `synth` runs revision A's if that is out of
date, takes revision A's `1_2_yosys.v` through the flow's `SYNTH_NETLIST_FILES`, and fails unless
the copy is byte-identical. A stage runs again only when the content of its inputs changes. Other targets:
`make bench`, `coverage`, `mutants`, `early`, `check-floorplan`, `reset-x`, `scan-shift`,
`views-fault`.

Revision A's pin table, `flow/pins_a.csv`, holds its die, core and every signal pin's box and
layer, and is generated by `scripts/pin_table.tcl` from revision A's final database. `make
pin-table` writes it again into `build/eis_a/pins_a.csv`, and `make pin-table-compare` fails on
any difference from the committed table (`PIN_TABLE_DB=...` reads another database).
`make pin-table-fault` shows that the comparison fails on a table with one pin moved.
`tb/run.sh -j N [test ...]` builds and runs the bench alone, and `python3 model/selftest.py`
checks the model.

### Faults of our own checks

Signoff's faults check plants each fault below in a copy of the project and its build, then runs
the named check there. The check must pass on the clean copy and fail on the faulty one with the
given text. The entries are in `signoff/eis_a.toml` and `signoff/eis_b.toml`, each on its own
revision's build, and their patches and scripts are in `tests/faults/`.

| Fault | Planted by | Check run | Must print |
| --- | --- | --- | --- |
| pin_table_moved | patch: isp_tdata[0] one pitch higher in `flow/pins_a.csv` | A: `scripts/pin_table.tcl` and a diff with the table; B: the floorplan check on the placed database | A: `< isp_tdata[0],west,M4`; B: `pins out of place: isp_tdata[0] at` |
| clock_leaf_delayed | `delay_clock_leaf.tcl`: six buffers in front of clkbuf_leaf_0_clk_core_regs | `scripts/clock_report.tcl` at typical, with the SPEF | `FAIL typical clk_core register skew` |
| scan_flop_skipped | `skip_scan_flop.tcl`: the middle flop of chain 9 bypassed | `scripts/scan_shift.sh` on the final database | `SCAN-SHIFT FAIL chain 9:` |
| reset_never_asserted | patch: the reset synchronizers never assert | `scripts/reset_x.sh rtl` | `RESET-X FAIL` |
| views_lef_pin | `damage_views.sh`: noc_rready taken out of the LEF | `scripts/check_views.tcl` | `FAIL lef_pins` |
| views_lib_pin | `damage_views.sh`: isp_tvalid taken out of the TT model | `scripts/check_views.tcl` | `FAIL lib_pins_TT` |
| views_fast_corner | `damage_views.sh`: the SS model written as the FF one | `scripts/check_views.tcl` | `FAIL corner_order` |

They are judged with `signoff run signoff/eis_a.toml --only faults --out build/signoff_faults_a`
after `make views`. The scan shift fault builds the simulator twice and takes most of the time.
Note that clock_leaf_delayed cannot pass while the routed tree misses the 60 ps skew budget
(113 ps in r11), because its clean copy fails the clock report too. Every revision B fault except
reset_never_asserted needs revision B's placed or closing-stage database.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` checks that each
is on the path before it starts.
