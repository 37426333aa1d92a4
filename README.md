# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

![Revision A after placement](runs/img/r04_place.png)

Revision A after placement (run r04): the four profile macros along the north edge with their
shared channels, the correlator and fit below them, and the stream 0 and stream 1 bank groups
along the south edge on either side of the strip fetch and warp.

## Status

Revision A is placed with timing met at the slow corner, and a first clock tree and global route
have run (r05). Nothing is signed off yet: timing after global route, detailed routing, GDS, the
whole `signoff run`, power and IR, coverage and revision B are open.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | +0.6 ps after placement (fast corner +141.2 ps) | r04 | 5b49a6a |
| Hold at SS and FF | slack >= 0 | +6.4 ps slow, +3.1 ps fast after the first tree and repair; -13.6 and -17.2 ps after global route with no repair | r05 | 5b49a6a |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | r04 (bench workload) | 5b49a6a |
| Correction latency at 4K | at most 40,000 cycles | 31,611 (2,971 at 136 entries, 7,051 at 544, extrapolated) | r04 (bench latency) | 5b49a6a |
| Size | about 50,000 instances | 77,406 synthesized at LANES = 32; the planned size is corrected (r01) | r01, r04 | 5b49a6a |
| Utilization, revision A | 50% | 49.87% | r04 | 5b49a6a |
| Outline | 1.5 : 1 | 299.9 x 200.9 um core (aspect 1.493) | r04 | 5b49a6a |
| SLVT share | at most 28% of instances | 0.3% after placement | r04 | 5b49a6a |
| Pin sides | ISP west, NoC south, encoder east, the rest north | all on their sides, west and east below revision B's edge | r04 | 5b49a6a |
| Signal routing M1 to M7, M8 and M9 power only | | settings checked; not routed yet | r04 | 5b49a6a |
| Static IR drop | at most 3% per rail | not run | | |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | r04 (signoff mutants) | 5b49a6a |
| Revision B | 56%, pins at revision A's coordinates | not started | | |

The figures of each run are in [runs/](runs/index.rst).

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes in doc/.
- Bit-exact reference model in model/, with its self-test.
- Full-size RTL in rtl/ (LANES = 32) and the self-checking testbench in tb/: all twelve runs
  pass, and signoff's lock, design, bench and mutant checks pass.
- Constraints for func and shift, and the flow through placement of revision A with placed
  setup timing met at the slow corner.
- The four-state reset simulation (`make reset-x`) and the floorplan and scan check
  (`make check-floorplan`), each seen to fail on a faulty input.

Open:

- Timing after global route (r05: -41.9 ps setup, -17.2 ps hold, no repair yet), the register
  tree's 165 ps of skew and its 12,963 hold buffers, detailed routing, GDS and the whole sign-off
  run in both modes; power and IR drop.
- The scan shift simulation through every chain, and RTL coverage in CI.
- Revision B.
- Two surviving mutants (correlator `drain_stream`, sequencer `fit_keep[1]`), which no port-level
  test reaches yet; the bars pass with them.
- The design is about 55% above the planned 50,000 instances at the smallest lane count.

## Using it

The test command is `make ci`, which CI runs through `.ci/run`. It runs signoff's lock, design,
bench and mutant checks on the RTL, the four-state reset simulation and its fault, the flow of
revision A through placement (synthesis, floorplan, placement; the placement stage fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, and the floorplan check with its faults.

Other targets: `make synth`, `make floorplan`, `make place`, `make image`, `make bench`,
`make mutants`, `make early`, and for the next stages `make cts` (with our clock report, which
fails on a clock-pin slew over 60 ps) and `make grt`. A stage runs again only when the content of its inputs changes.
`tb/run.sh -j N [test ...]` builds and runs the bench alone, and `python3 model/selftest.py`
checks the model.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` checks that each
is on the path before it starts.
