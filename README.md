# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

![Revision A after detailed routing](runs/img/r07_route_a.png)

Revision A after detailed routing (run r07), signal metals M2 to M7: the four profile macros
along the north edge, the bank groups of the two streams along the south edge, and the logic
between them.

## Status

Revision A is routed to GDS with no router violation and has had a whole `signoff run` in both
modes (r07): 23 checks pass, and rtl, ir, slack, clocks and electrical fail. Each miss stands in
signoff/pending with its figure. Revision B has been through global route (r06). Nothing is
signed off.

The figures below come from commit fce808f (run r07, revision A) and from commit 1171265 with
the clock tree script of fce808f (run r06, revision B), unless the row says otherwise.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | -39.3 ps (6 endpoints, a profile macro read into the correlator); +117 ps typical, +199 ps fast | r07 sign-off |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | -21.5 ps slow, -18.1 ps fast (up to 70 endpoints, scan inputs) | r07 sign-off |
| Clock-pin slew at typical | at most 60 ps | 26.7 ps | r07 sign-off and clock report |
| Port registers from the mean clock arrival | at most 5% of the period (42 ps) | 117 ps (34 of 292 ISP tap registers) | r07 sign-off |
| Register skew and insertion, clk_core, typical | reported | insertion 214 to 389 ps (mean 256), skew 176 ps | r07 clock report |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | r07 sign-off (bench) |
| Correction latency at 4K | at most 40,000 cycles | 31,611 (2,971 at 136 entries, 7,051 at 544, extrapolated) | r07 sign-off (goals) |
| Size | about 50,000 instances (locked limit 100,000 cells) | 77,472 synthesized cells; 84,228 standard cells routed | r07 |
| Utilization, revision A | 50% | 49.87% placed, 51.54% routed | r04, r07 |
| Utilization, revision B | 56% | 55.91% placed, 57.90% after global route | r06 |
| Outline | 1.5 : 1 | A: 299.9 x 200.9 um core (1.493); B: 299.9 x 179.3 um | r04, r06 |
| SLVT share | at most 28% of instances | 1.8% routed | r07 |
| Pin sides and revision B's pins | ISP west, NoC south, encoder east, the rest north; B's west, south and east pins at A's coordinates | all on their sides; B's pins equal A's | r07, r06 |
| Signal routing M1 to M7, M8 and M9 power only | | no signal wire above M7 | r07 |
| DRC, LVS, router violations | none | 0 DRC (131 of 651 windows), LVS pass, 0 router violations | r07 sign-off |
| Static IR drop | at most 3% per rail | 5.71% VDD, 5.25% VSS at 158.7 mW | r07 sign-off |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | r07 sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | r07 sign-off |

The figures of each run are in [runs/](runs/index.rst).

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes in doc/, and the bit-exact
  reference model in model/.
- Full-size RTL in rtl/ (LANES = 32) and the self-checking testbench in tb/: all twelve runs pass,
  with 100% line and branch coverage. The RTL is proposed for freeze at commit fe4d921; it has
  not changed since 2cb67b1.
- Constraints for func and shift; the flow of revision A through placement, clock tree, global
  route, detailed route and GDS, with our own floorplan, power grid, scan, clock tree, repair and
  ECO hooks; revision B through global route.
- Scan: 16 chains stitched by location, each in one clock domain, and the scan shift simulation
  through every chain, ending with both resets and a frame pair (`make scan-shift`).
- The project's own checks, each seen to fail on a faulty input: the four-state reset
  simulation, the floorplan, utilization, SLVT, pin and scan check, the clock report and the scan
  shift simulation.

Open (each in signoff/pending or the run records):

- Timing: setup -39.3 ps and hold -21.5 ps on revision A after routing. `make eco`, a repair on
  the routed database, closes both in its own estimate (+6.1 ps setup, +5.0 ps hold) and buffers
  the scan enable and scan pins, but its reroute has not yet completed in a run (r07).
- The scan enable has no buffer tree in the routed database of r07 (10,587 pins over the slew
  limit), and six scan pins have no port buffer: the flow reads the mode constraints, whose case
  analysis keeps repair away from scan_en. The ECO mends both; the flow itself should read the
  enable free.
- Port skew of the ISP tap registers (117 ps against 42 ps): the register tree does not balance
  the port registers to the mean.
- IR drop 5.7% against 3%, at the bank macros on the east edge.
- The rtl check finds 257 registers and 168 macro inputs that differ from the RTL in its proof,
  while equivalence with the synthesized netlist and the bench on both netlists pass. Synthesis
  regroups the profile word registers under names that no longer match the RTL's rows (r07), so
  synthesis must keep the flops' names.
- Revision B after global route misses setup by 4.2 ps; it has not been routed.
- Hand-off views other than GDS, netlist, SPEF and SDC (LEF abstract and Liberty) are not built.
- Two surviving mutants (correlator `drain_stream`, sequencer `fit_keep[1]`), which change no
  output for any input; the reasons are in the specification.
- The design is about 55% above the planned 50,000 instances at the smallest lane count.
- CI takes about 45 minutes, against an aim of 20: placement and the scan shift simulation are
  most of it.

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
has not yet been run end to end from a clean checkout, only stage by stage.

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
