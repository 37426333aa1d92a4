# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

<img src="runs/img/r26_route_a.png" alt="Revision A after the trim, signed off" width="600">

Revision A after the ports stage and the trim (run r26, commit 0e6675f, signed off), signal
metals M2 to M7. The four profile macros lie along the north edge and the bank groups of the two
streams along the south edge, with the logic between them. Revision B, the same netlist in the
lower outline, after its trim (run r27): runs/img/r27_trim_b.png.

## Status

Figures here are of the current netlist (the RTL of commit 07b900e): revision A's from run r26
(flow of commit 0e6675f), revision B's from run r27 (flow of commit 922c09b). The flow at this
commit differs from 922c09b's only in the hand-off SDCs that `make views` adds (ca765f8), and
rebuilds revision A's trimmed database byte for byte as r26 signed it off (checked in r27).

Revision A is signed off: `signoff run signoff/eis_a.toml --record` printed SIGNOFF PASS eis_a,
30 passed, seven faults caught (run r26, runs/r26_trim_plan.rst). Register skew after the trim
57.0 ps against the 60 ps budget, setup +5.4 ps, hold +2.4 ps; its own checks pass.

Revision B is not signed off, and open on one item alone: `signoff run signoff/eis_b.toml
--record` printed SIGNOFF OPEN eis_b, 30 passed, open: frozen (run r27,
runs/r27_trim_bounds_slew_b.rst). That item is the pending 'tool:' row below: the frozen check
counts revision B's own scan stitching as 10,406 logic changes against revision A, while equiv
against revision A's synthesized netlist and the frozen pin order pass, and the scan shift
simulation through revision B's chains stands in. Every other check passed, with skew 59.5 ps,
setup +7.6 ps and hold +2.6 ps, and its own checks pass.

Neither revision has been through `make signoff` from a clean checkout, and the release run has
not been made.

| Target | Specification | Revision A (r26) | Revision B (r27) | Source |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | +5.4 ps | +7.6 ps | sign-off (slack) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | worst +2.4 ps at FF (SS +12.3, TT +7.4) | worst +2.6 ps at FF (SS +5.4, TT +6.0) | sign-off (slack) |
| Slew at every pin | at most 320 ps | no pin over, worst 286.2 ps at SS | no pin over, worst 286.7 ps at SS | sign-off (electrical) |
| Register skew of clk_core, typical, routed | at most 60 ps | 57.0 ps (insertion 281.5 to 338.5 ps, mean 311.5 ps) | 59.5 ps (301.8 to 361.3 ps, mean 331.8 ps) | own clock report on the trimmed database |
| Clock-pin slew at typical | at most 60 ps | 58.0 ps | 58.8 ps | sign-off (clocks) and own clock report |
| Port registers from the mean clock arrival | at most 5% of the period (42.1 ps) | 10.8 ps (FF) | 14.2 ps (FF) | sign-off (clocks) |
| Macro clocks against the registers, typical | reported | macro mean 6.7 ps after the register mean | macro mean 12.0 ps after the register mean | own clock report |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | 1.0000 (same RTL) | sign-off (bench, goals); r24 `make bench` on this RTL |
| Correction latency at 4K | at most 40,000 cycles | 31,611 cycles (extrapolated from 136 and 544 entries, 2,971 and 7,051 cycles) | 31,611 cycles | sign-off (goals) |
| Die area | A 61,350 to 63,800 um2, B 55,050 to 57,000 um2 | 62,398 um2 (304.884 x 204.660 um) | 55,812 um2 (304.884 x 183.060 um) | sign-off (goals) |
| Utilization (netlist cells and macros over the core) | A 50%, B 56% | 49.98% (the trimmed database 51.70%) | 56.02% (the trimmed database 58.27%) | own floorplan check |
| Size | about 50,000 instances (the locked plan 100,000 cells, which sign-off allows to 150,000) | 70,622 cells by sign-off's count (buffers and ties aside), 84,493 in the trimmed database | 70,622 and 85,861 | sign-off (size), own floorplan check |
| SLVT share | at most 28% of instances | 3.7% | 3.0% (RVT, which the specification leaves free, on clock cells) | own floorplan check |
| Pin sides and revision B's pins | ISP west, NoC south, encoder east, the rest north; B's west, south and east pins at A's coordinates | all on their sides; flow/pins_a.csv equals the table written from this database | west, south and east and the core width as in flow/pins_a.csv, north in order on the lowered edge | own floorplan check and pin table comparison |
| Signal routing M1 to M7, M8 and M9 power only |  | signals on M2 to M7 | signals on M2 to M7 | sign-off (routing), own floorplan check |
| DRC, LVS, router violations | none | DRC and LVS pass, 0 router violations | DRC and LVS pass, 0 router violations | sign-off (drc, lvs, routing) |
| Static IR drop | at most 3% per rail | 1.45% VDD, 1.27% VSS at 162.5 mW | 2.34% VDD, 2.24% VSS at 164.9 mW | sign-off (ir, power) |
| RTL against the routed netlist (rtl check) | pass | pass (28 of 34,748 compare points rest on 20,000 random cycles) | pass (the same) | sign-off (rtl) |
| Revision B against revision A | equal logic, pins kept |  | equiv against revision A's synthesized netlist passes (10,597 registers, 153 outputs, 2,260 macro inputs); frozen pin order passes; frozen logic open (tool row, 10,406 changes) | sign-off (equiv, frozen) |
| Coverage | 90% of lines and branches | 100% and 100% (1,729 lines, 824 branches), three points excluded with reasons | same RTL, the same | sign-off (coverage) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | the same | sign-off (mutants) |
| Hand-off views | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, mode SDCs | views/eis_a of r26; views check passed and caught its three faults; sign-off's rebuilt check passed | views/eis_b of r27; the same | own views check, sign-off (rebuilt) |

The figures of each run, and those of the earlier netlist's layouts (runs r20 to r23), are in the
runs record (runs/index.rst and one record a run).

## Exit criteria

| Exit criterion | How it is shown | Result |
| --- | --- | --- |
| Both revisions pass sign-off against the targets | `signoff run signoff/eis_a.toml` and `signoff/eis_b.toml`, whole runs, and our own checks (`make signoff` runs both) | on the current netlist: revision A SIGNOFF PASS (r26); revision B SIGNOFF OPEN on the frozen tool row alone, every other check passed (r27). Whole runs on the build folder of a checkout, not from a clean one |
| One pixel per clock sustained across strips of both streams | bench test `workload` (both streams at 512 x 64, several strips each, NoC latency 2,000 cycles), figure `pixels_per_clock` | 1.0000 (sign-off's bench and goals checks in r26 and r27; r24 `make bench` on this RTL) |
| Correction latency on small frames, scaling by profile length within 40,000 cycles | bench test `latency` (256 x 16 and 1024 x 64, 136 and 544 profile entries), and sign-off's goals check, which extrapolates to 4K | 2,971 and 7,051 cycles, 31,611 cycles at 4K (goals check passed in r26 and r27) |
| Revision B's netlist equivalent to revision A's, and its west, south and east pins at revision A's coordinates | sign-off's equiv (revision B's final netlist against revision A's synthesized netlist) and frozen pin_order, and the floorplan check against the committed pin table `flow/pins_a.csv`; faults pin_table_moved (moved pin) | equiv passed and frozen pin order passed (r27); the floorplan check found every west, south and east pin as in the table (r27); pin_table_moved caught in both revisions' faults checks (r26, r27). The frozen logic item is open (tool row) |
| Hand-off: GDS, LEF abstracts and timing models of both revisions, and the runs record | `make views` (and `CONFIG=flow/eis_b.mk BUILD=build/eis_b`) with `scripts/check_views.tcl` and its three faults, sign-off's rebuilt check against views/eis_a and views/eis_b, and runs/ | both revisions' views written, read back and compared (r26, r27); the release run and its checksums are not made yet |

## Closed and open

Closed at this commit:

- Specification, interface, review table (every row with its test or run and result, brought to
  r18 and r19) and integration notes for both revisions (r19 figures) in doc/, and the bit-exact
  reference model in model/.
- Full-size RTL in rtl/ (LANES = 32) and the self-checking testbench in tb/: all twelve runs pass,
  with 100% line and branch coverage (r24). The RTL was frozen at commit c20cbf5 and changed
  twice since, at commit c629e8d for the select registers (row LY-1 of the review table; the
  reason is r17's path report) and at commit 07b900e for a camera that stops part-way through a
  frame (row PR-1; the run single covers it and fails on the RTL before). The rtl, equiv,
  gatesim, bench, coverage and mutant checks passed on both revisions' trimmed netlists of the
  current RTL (r26, r27).
- Constraints for func and shift, and the flow's own constraints with the test controls free;
  the flow of both revisions through placement, clock tree, global route, detailed route, GDS,
  the closing stage and the hand-off views, with our own synthesis script, floorplan, power
  grid, scan, clock tree (SRAM branches, late and early leaves, port-register branches, clock
  wires kept out of the profile row, clock gate copies in the profile channels, a balance at
  global route) and repair.
- The closing stage (`make eco`): repair of slew, hold and setup on the routed database with its
  extraction at SS, TT and FF, without pin swaps or cloned gates (a swap leaves a routed net
  timed with no wire, r19), a reroute of only the touched nets, and a second round on the first
  round's extraction where that still misses. Early port registers get a clock buffer of their
  own (r20). A detailed route that stops on DRT-1231 is run again with the named pin's net
  rerouted too, and the detailed routes of both revisions take one lock file.
- On the current netlist: revision A passed every sign-off check in a whole run on its trimmed
  database (r26, SIGNOFF PASS, seven faults caught), and revision B every check but its frozen
  tool row (r27, seven faults caught). The earlier netlist had the same outcome (r22, r23).
- Register skew of both revisions within the specification's 60 ps at typical, routed: revision
  A 57.0 ps (r26), revision B 59.5 ps (r27), with clock-pin slew at typical 58.0 and 58.8 ps
  against 60.
- The clock leaf stage (`make leaf`): a register clocked straight from a branch net moves to a
  leaf net, and a pin over the slew limit at the slow corner gets a buffer half way along its
  wire. The ports stage (`make ports`): a register behind two port buffers keeps the first.
- The clock trim (`make trim`, after the ports stage): clock cells swapped between threshold
  flavours (SLVT, LVT and RVT) on the extraction. A plan over the whole tree from each cell's
  measured shifts, held to the setup and hold of the tight register paths at SS and FF on
  revision B, then greedy rounds held to the same paths, then a repair at SS and FF on the
  missing paths' own clock branches within each register's room at typical. No flavour is used
  whose measured clock-pin slew passes 59.5 ps, and every corner and mode is checked, clock-pin
  slew at typical too, before any swap is applied (r21, r26, r27). Sign-off, the views and the
  own checks read its database.
- The skew fault delays the leaf driver that clocks the most flip-flops, and fails if the leaf
  clocks none; on r21's trimmed tree the old fault's leaf drove only a dummy load (r22).
- Hand-off views of both revisions: the LEF abstract and Liberty models at SS, TT and FF, each
  corner written in a session of its own, committed in views/eis_a (r26) and views/eis_b (r27),
  compared with the rebuilt ones by sign-off. The hand-off SDCs, one for each mode and corner,
  name the register clock pin that sign-off's procedures choose as each port budget's reference,
  so that they stand without those procedures; each is read back without them and must give the
  flow's worst setup and hold slack (r27, both revisions; `make handoff-sdc-fault` shows the
  read-back failing on a misspelt and on a wrong pin),
  and a hand-off folder with the GDS, netlist, SPEF and mode SDCs.
- Scan: 16 chains stitched by location, each in one clock domain, every scan pin buffered, and
  the scan shift simulation through every chain, ending with both resets and a frame pair,
  passing on the placed and both routed netlists.
- Revision B takes revision A's synthesized netlist (byte-identical copy), and its floorplan
  check compares it with revision A's committed pin table (`flow/pins_a.csv`). Its sign-off
  configuration holds equiv against revision A's synthesized netlist and [frozen] logic and pin
  order against revision A's final database.
- The floorplan check's utilization is the specification's figure (the Kaituna-EIS
  specification, section Floorplan): the synthesized, scan-inserted netlist's cells and macros
  over the core, with the checked database's own figure as a note; a settings copy with the
  target three points lower must fail it.
- The project's own checks, each seen to fail on a faulty input, and seven of them entered as
  sign-off faults, each script or patch opening with 'deliberate test bug'. All seven were caught
  on revision A in r26 and on revision B in r27.

Open (each in signoff/pending or the run records):

- Revision B is not signed off: sign-off's frozen check counts its own scan stitching as logic
  changes (a 'tool:' row, tried again with signoff 1.6d from r15 to r27; 10,406 changes in r27,
  not sorted by kind there; on earlier runs every one was a scan input, and with exactly those
  listed under frozen.except the check passed). The scan shift simulation through revision B's
  chains stands in.
- Both revisions' skew margins are small: revision B's 59.5 ps lies 0.5 ps under the 60 ps
  budget, and is held there by the setup of the paths from `u_profile/corr_stream_q` into the
  correlator (the plan's floor is 54.7 ps without them and 59.1 ps with them). Its leaf,
  `clkbuf_leaf_16_clk_core_regs` (3 registers, 348.7 ps mean late arrival at typical before the
  trim), is already the earliest leaf of the ungated register tree, so no move within that tree
  would launch it earlier; a shorter or faster data path into the correlator would free the
  skew, and was not tried. Revision A: 57.0 ps, setup +5.4 ps and hold +2.4 ps. Clock-pin slew at
  typical is 58.0 and 58.8 ps against 60 ps. Revision B's register spread at the slow corner,
  which has no budget, is 119.2 ps (revision A 89.7 ps).
- The trim's plan bounds each register of a tight path by half its deficit; on the small test
  tree that gives 47.0 ps where 45.3 ps keeps the path (tests/trim_plan/run.sh), so the plan can
  miss a lower skew. The trim's slew limit per flavour (59.5 ps) rests on a parent's flavour
  moving a leaf's slew by under 0.1 ps in r27's data; the trim's check at typical judges the
  result either way.
- Revision B's static IR drop rose to 2.34% (r27, against 1.74% on the earlier netlist in r23),
  under the 3% limit; its worst point is at the clock buffer `clkbuf_4_13_0_clk_core_regs`.
  `make delay`, r22's delay-buffer trial, stays outside revision B's flow.
- The closing stage reads its constraints before the extraction, so the port references pick
  their register on timing without wires. The trim's checks, which read the extraction first,
  gave sign-off's own figures, where the closing stage had shown -15.9 ps of hold on revision B's
  scan_in[1] path that sign-off never had. The closing stage is not changed yet.
- Revision B's east-pair floorplan was stopped at placement (r13).
- The scan outputs are the tightest output paths because the stitch order ends each chain far
  from its scan_out pin.
- Detailed routing takes 35 to 38 GB whatever the number of nets it routes (the closing stage's
  reroutes too), so only one fits on this 47 GB machine at a time; the route and closing stages
  wait for each other on a lock file. The first closing-stage route of each revision stops on
  DRT-1231 at a scan enable pin of an untouched flop and is run again (up to 35 minutes lost).
- Two surviving mutants (correlator `drain_stream`, sequencer `fit_keep[1]`), which change no
  output for any input. The rules they break inside the design cannot be checked by a bench that
  the sign-off accepts, and the specification gives the rules and the reasons.
- The design is about 41% above the planned 50,000 instances at the smallest lane count
  (70,622 cells by sign-off's count, buffers and ties aside; r26 and r27).
- `make signoff` routes revision B after revision A, one detailed route at a time, and takes
  about 7 hours by the stage times of r14 to r20. It has not been run end to end since r09, and
  the release run has not been made.
- CI takes about 40 minutes (40 min 37 s in a local run of .ci/run on a fresh clone of d8eb30d in
  r27, 12 passed; 37 in r23, and 50 in r24 on
  7 cores beside a detailed route, 11 passed), against an aim of 20: placement and the scan shift
  simulation are most of it.
- Sign-off's shift-mode slacks differ from those of the flow's shift constraints read alone
  (revision A at SS: sign-off's setup +680.0 ps and hold +12.3 ps, equal to its functional hold;
  the constraints alone +705.3 ps and +19.9 ps; r26 and r27). The functional figures agree to the
  0.001 ps in every corner. The cause was not looked into.
- The flow's check_antennas after detailed routing is replaced by a note, because no layer of
  ASAP7's technology LEF has an antenna rule; sign-off's antenna check is not applicable for the
  same reason.

## Using it

The test command is `make ci`, which CI runs through `.ci/run`. It runs signoff's lock, design,
bench, coverage and mutant checks on the RTL, the four-state reset simulation and its fault, the
flow of revision A through placement (synthesis, floorplan, placement; the placement stage fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, the floorplan check with its
faults, the scan shift simulation on the placed netlist with its faults, and the trim plan's test on small trees found by hand (`make trim-plan-test`).

`make signoff` rebuilds both revisions from a clean checkout. Revision A's synthesis runs first,
because revision B starts from its netlist. Revision B then goes through global route on 4
threads beside revision A, which goes to GDS, through the closing stage, the clock leaf stage, the ports stage and the clock trim to its hand-off
views. Then `signoff run signoff/eis_a.toml` and our own checks on revision A's trimmed
database (the floorplan check, the clock report with its skew budget and fault, the pin table
comparison and its fault, the scan shift simulation, the four-state reset simulation). Only then
is revision B routed and closed on 8 threads, because one detailed route takes 35 to 38 GB,
followed by its sign-off run and own checks. The target fails if any step fails. It has not run end to end
since r09 (2 h 29 min, revision A to GDS and revision B to global route); detailed routing and
the closing stage take about an hour each per revision, and the whole target about 7 hours. Note that a stage target run in a build
folder whose inputs have changed rebuilds every later stage there.

Stage targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `views`
(LEF abstract and a Liberty model for SS, TT and FF, read back by `scripts/check_views.tcl`, and
collected with the GDS, netlist, SPEF and an SDC for each mode and corner with this layout's
reference pins, `flow/scripts/handoff_sdc.sh`, in `build/eis_a/handoff`),
`eco` (the closing stage), `leaf` (registers on a branch clock net moved to a leaf net, long wires buffered), `ports` (a register's second port buffer removed), `trim` (the clock trim), `delay` (revision B's clock delay trial, outside
its flow), `layout-image`, `congestion` and `image`; `CONFIG=flow/eis_b.mk BUILD=build/eis_b` selects
revision B. Revision B has no synthesis of its own: its `synth` runs revision A's if that is out of
date, takes revision A's `1_2_yosys.v` through the flow's `SYNTH_NETLIST_FILES`, and fails unless
the copy is byte-identical. A stage runs again only when the content of its inputs changes. Other targets:
`make bench`, `coverage`, `mutants`, `early`, `check-floorplan`, `reset-x`, `scan-shift`,
`views-fault`, `handoff-sdc-fault`, `clock-report` and `clock-report-fault` (on the trim stage's database), and
`clock-rc` (the clock layers' RC fitted to the final stage's extraction by
`scripts/clock_rc_fit.py`, written into the build folder to compare with the committed
`flow/scripts/grt_clock_rc.tcl`; it needs Python's numpy).

Revision A's pin table, `flow/pins_a.csv`, holds its die, core and every signal pin's box and
layer, and is generated by `scripts/pin_table.tcl` (at this commit from revision A's placed
database of r24, since the pins are fixed at the floorplan; its header names the database). `make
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
| clock_leaf_delayed | `delay_clock_leaf.tcl`: six buffers in front of the leaf driver of clk_core's register tree that clocks the most flip-flops | `scripts/clock_report.tcl` at typical, with the SPEF | `FAIL typical clk_core register skew` |
| scan_flop_skipped | `skip_scan_flop.tcl`: the middle flop of chain 9 bypassed | `scripts/scan_shift.sh` on the final database | `SCAN-SHIFT FAIL chain 9:` |
| reset_never_asserted | patch: the reset synchronizers never assert | `scripts/reset_x.sh rtl` | `RESET-X FAIL` |
| views_lef_pin | `damage_views.sh`: noc_rready taken out of the LEF | `scripts/check_views.tcl` | `FAIL lef_pins` |
| views_lib_pin | `damage_views.sh`: isp_tvalid taken out of the TT model | `scripts/check_views.tcl` | `FAIL lib_pins_TT` |
| views_fast_corner | `damage_views.sh`: the SS model written as the FF one | `scripts/check_views.tcl` | `FAIL corner_order` |

They are judged with `signoff run signoff/eis_a.toml --only faults --out build/signoff_faults_a`
after `make views`. The scan shift fault builds the simulator twice and takes most of the time.
Note that clock_leaf_delayed can only be judged while the routed tree meets the 60 ps skew
budget, because otherwise its clean copy fails the clock report too. Revision A's trimmed database
(57.0 ps) passes the clock report, and its fault was caught in r26 (134.1 ps); revision B's
(59.5 ps) in r27 (`make clock-report-fault`: 136.0 ps). Every revision B fault except
reset_never_asserted needs revision B's placed or closing-stage database.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` checks that each
is on the path before it starts.
