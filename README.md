# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

![Revision A after detailed routing](runs/img/r08_route_a.png)

Revision A after detailed routing (run r08), signal metals M2 to M7: the four profile macros
along the north edge, the bank groups of the two streams along the south edge, and the logic
between them.

## Status

Revision A is routed to GDS with no router violation and has had its second whole `signoff run`
in both modes (r08). Of r07's five failing checks, ir and clocks now pass, and the rtl check,
timing and slew still miss; each miss stands in signoff/pending with its figure. Revision B did
not get through global route with this session's flow (r08); its last global route is r06.
Nothing is signed off.

The figures below come from run r08: placement at commit 5933cad, clock tree to GDS with the
clock tree scripts of edfc9c9, sign-off at commit 00aa382. Commit 38f52ad (test controls timed
in each domain) came after the layout, and the sign-off settings have changed since (the retimed
entry removed).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | -34.0 ps (181 endpoints, profile cache registers); +107 ps typical, +148 ps fast | r08 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | -3.1 ps slow, -8.4 ps typical (2 endpoints), -23.3 ps fast (14 endpoints) | r08 sign-off |
| Clock-pin slew at typical | at most 60 ps | 41.7 ps | r08 sign-off and clock report |
| Port registers from the mean clock arrival | at most 5% of the period (42 ps) | 24.7 ps | r08 sign-off |
| Register skew and insertion, clk_core, typical | reported | insertion 224 to 371 ps (mean 263), skew 147 ps | r08 clock report |
| Slew at every pin | at most 320 ps | 80 pins over at SS, worst 372 ps | r08 sign-off |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | r08 sign-off (bench) |
| Correction latency at 4K | at most 40,000 cycles | 31,611 (2,971 at 136 entries, 7,051 at 544, extrapolated) | r08 sign-off (goals) |
| Size | about 50,000 instances (locked limit 100,000 cells) | 77,565 synthesized cells; 84,587 standard cells routed | r08 |
| Utilization, revision A | 50% | 49.93% placed, 51.63% routed | r08 |
| Utilization, revision B | 56% | 56.01% floorplan; 55.91% placed, 57.90% after global route in r06 | r08, r06 |
| Outline | 1.5 : 1 | A: 300.0 x 200.9 um core (1.494); B: 300.0 x 179.3 um | r08 |
| SLVT share | at most 28% of instances | 3.1% routed | r08 |
| Pin sides and revision B's pins | ISP west, NoC south, encoder east, the rest north; B's west, south and east pins at A's coordinates | all on their sides; B's pins equal A's | r08, r06 |
| Signal routing M1 to M7, M8 and M9 power only | | no signal wire above M7 | r08 |
| DRC, LVS, router violations | none | DRC pass (258 rules), LVS pass, 0 router violations | r08 sign-off |
| Static IR drop | at most 3% per rail | 1.48% VDD, 1.34% VSS at 159.2 mW | r08 sign-off |
| RTL against the routed netlist (rtl check) | every register proved | 5 registers differ (the motion fit's count); 610 in the whole sign-off run, under a retimed entry since removed | r08 rtl check and sign-off |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | r08 sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | r08 sign-off |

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
  table with a register of its own (r08). No layout has the second change yet.
- Constraints for func and shift, and the flow's own constraints with the test controls free;
  the flow of revision A through placement, clock tree, global route, detailed route and GDS,
  with our own synthesis script, floorplan, power grid, scan, clock tree, port-register branches,
  repair and ECO hooks.
- Scan: 16 chains stitched by location, each in one clock domain, every scan pin buffered, and
  the scan shift simulation through every chain, ending with both resets and a frame pair
  (`make scan-shift`), passing on the placed and the routed netlist.
- Static IR drop within 3% (r08), port skew within 42 ps (r08).
- The project's own checks, each seen to fail on a faulty input: the four-state reset
  simulation, the floorplan, utilization, SLVT, pin and scan check, the clock report and the scan
  shift simulation.

Open (each in signoff/pending or the run records):

- Timing on revision A after routing: setup -34.0 ps, hold -23.3 ps at the fast corner, and 80
  pins over the slew limit (r08). `make eco` on r08 closed every hold check and left 50 pins
  over the slew limit, but setup stayed at -37.8 ps (91 endpoints, profile cache registers)
  against -3.0 ps in its own estimate, so it is not yet a closing step (r08 record).
- The rtl check: 5 registers differ in r08, the motion fit's count, which synthesis built
  behind a table whose read port took over an op register. Commit c20cbf5 gives the load value
  as a select chain, and the check then proves every register on a floorplan of the new netlist;
  no routed layout has it yet. (The whole sign-off run of r08 found 610 under a retimed entry for
  the count; the entry is removed, and the check run alone without it found these 5.)
- Revision B: global route stopped on two long-wire buffers that found no legal site inside the
  profile macro row (DPL-0036), after a clock tree with 7,354 hold buffers (r08). Its
  [frozen] or equivalence entry against revision A is not configured.
- Hand-off views other than GDS, netlist, SPEF and SDC (LEF abstract and Liberty) are not built.
- Two surviving mutants (correlator `drain_stream`, sequencer `fit_keep[1]`), which change no
  output for any input; the reasons are in the specification.
- The design is about 55% above the planned 50,000 instances at the smallest lane count.
- CI takes about 45 minutes, against an aim of 20: placement and the scan shift simulation are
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

`make signoff` rebuilds revision A to GDS and revision B through global route from a clean
checkout, runs `signoff run signoff/eis_a.toml` and our own checks on the routed database (the
floorplan check, the clock report, the scan shift simulation, the four-state reset simulation),
and fails if any of them fails. From its stage times it takes about four hours on 8 threads; it
has not yet been run end to end from a clean checkout, only stage by stage. Note that a stage
target run in a build folder whose inputs have changed rebuilds every later stage there.

Stage targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`,
`layout-image`, `congestion` and `image`; `CONFIG=flow/eis_b.mk BUILD=build/eis_b` selects
revision B. A stage runs again only when the content of its inputs changes. Other targets:
`make bench`, `coverage`, `mutants`, `early`, `check-floorplan`, `reset-x`, `scan-shift`.
`tb/run.sh -j N [test ...]` builds and runs the bench alone, and `python3 model/selftest.py`
checks the model.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` checks that each
is on the path before it starts.
