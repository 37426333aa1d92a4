# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

<img src="runs/img/r26_route_a.png" alt="Revision A after the trim, new netlist, signed off" width="600">

Revision A of the current netlist after the ports stage and the trim (run r26, commit 0e6675f,
signed off), signal metals M2 to M7. The four profile macros lie along the north edge and the
bank groups of the two streams along the south edge, with the logic between them.

## Status

Revision A is signed off on the current netlist (the RTL of commit 07b900e): `signoff run
signoff/eis_a.toml --record` printed SIGNOFF PASS eis_a, 30 passed, seven faults caught (run r26,
runs/r26_trim_plan.rst, on the database of commit 0e6675f's flow; this commit's flow rebuilds a
byte-identical trimmed database for revision A). Its register skew after the trim is 57.0 ps
against the 60 ps budget, setup +5.4 ps, hold +2.4 ps, and its own checks pass.

Revision B is not signed off. Its closing and clock leaf stages are done (the long wire buffered,
worst slack +15.1 ps, no violator), but its trim is withheld by its own checks: the best trial
reached 58.4 ps of skew with setup 4.6 ps at SS on the paths from `u_profile/corr_stream_q`,
under the trim's 5 ps margin, so the trim stage holds the untrimmed tree (94.9 ps) and views,
own checks and sign-off were not run on it. views/eis_b is still of the earlier netlist.

The new netlist's first placement broke the clock tree: stream 0's profile row registers spread
into stream 1's channel and above the profile macros, the tree step read 168.7 ps of register
skew, and the global route balance overflowed in both revisions. With clock gate copies in the
profile channels and the profile macros' north halos up to the core's edge (commit 7a61235), the
global route of both revisions ends with no overflow, its balance at 70.8 ps (A) and 68.9 ps (B),
and setup at -8.7 ps (A) and -16.0 ps (B) before the closing stage. Revision A's detailed route ended with no violation (r24), and its
routed tree reads 102.7 ps of register skew at typical before the closing stage, the clock leaf
stage and the trim, which brought the earlier netlist's 88 to 106 ps routed trees under the 60 ps
budget. Revision B's detailed route also ended with no violation (r24, final stage setup -21.6 ps
before its closing stage).

The last sign-off runs were made on the netlist of the RTL before commit 07b900e: revision A's
whole run printed SIGNOFF PASS in r22 (commit 33e86c5) and r23 (commit 87e0083), and revision B's
printed SIGNOFF OPEN in r23 (commit 1388920), open only on the frozen tool row (the frozen check
counts revision B's own scan order as a logic change; the scan shift simulation stands in). The
hand-off views in views/eis_a and views/eis_b are still those layouts' (r21 and r23), so sign-off's
rebuilt check will fail on the new layouts until they are written again. Neither revision has
been through `make signoff` from a clean checkout, and the release run has not been made.

The table below holds the figures of those last signed-off layouts, on the netlist before commit
07b900e, from runs r22 (revision A's whole sign-off run on r21's trimmed database;
runs/r22_signoff_a_clock_delay.rst), r21 (revision A's clock trim, runs/r21_clock_trim.rst) and
r23 (revision B's clock leaf stage, trim and whole sign-off run; runs/r23_clock_leaf_rvt_b.rst),
unless a cell names another run. Rows marked r24 hold the new netlist's figures so far.

| Target | Specification | Revision A | Revision B | Run |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | +5.5 ps (r20 before the trim: +15.1 ps) | +8.1 ps (r22: +13.9 ps) | A: r22 sign-off; B: r23 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | worst +1.4 ps at FF | worst +2.8 ps at FF | A: r22 sign-off; B: r23 sign-off |
| Slew at every pin | at most 320 ps | no pin over, worst 287.2 ps | no pin over, worst 292.0 ps | A: r20 sign-off, ae1016b; B: r23 sign-off |
| Register skew of clk_core, typical, routed | at most 60 ps | 58.9 ps (insertion 300.6 to 359.5 ps, mean 331.1 ps) | 59.2 ps (307.1 to 366.3 ps, mean 335.8 ps; r21: 68.2 ps) | A: r21 clock report; B: r23 clock report |
| Register skew of clk_core, r24 (new netlist), before routing | (budget after routing) | tree step 115.1 ps (placement estimate), global route balance 70.8 ps | 106.5 ps and 68.9 ps | r24 tree step and global route |
| Clock-pin slew at typical | at most 60 ps | 31.4 ps | 38.4 ps | A: r21 clock report; B: r23 clock report |
| Port registers from the mean clock arrival | at most 5% of the period (42.1 ps) | 13.7 ps (r20: 29.1 ps) | 14.7 ps at SS (r21: 21.0 ps) | A: r21 trim checks, r22 sign-off (clocks); B: r23 sign-off (clocks) |
| Macro clocks against the registers, typical | reported | macro mean 0.3 ps before the register mean | macro mean 5.4 ps after the register mean | A: r20 clock report; B: r23 clock report |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | 1.0000 (same RTL) | r18 make bench, c629e8d; r20 sign-off (bench); r24 make bench on the RTL of 07b900e (the same figure, and latency 2,971 and 7,051 cycles) |
| Correction latency at 4K | at most 40,000 cycles | 31,611 cycles (extrapolated from 136 and 544 entries, 2,971 and 7,051 cycles) | 31,611 cycles | r20 sign-off (goals) |
| Die area | A 61,350 to 63,800 um2, B 55,050 to 57,000 um2 | 62,429 um2 (304.2 x 205.2 um) | 55,858 um2 (304.2 x 183.6 um) | r20 sign-off (goals) |
| Die area, r24 (new netlist) | as above | 62,398 um2 (304.884 x 204.660 um) | 55,812 um2 (304.884 x 183.060 um) | r24 floorplan |
| Utilization (netlist cells and macros over the core) | A 50%, B 56% | 49.98% (the closing-stage database 51.85%) | 56.01% (the closing-stage database 58.26%) | r20 floorplan checks |
| Utilization, r24 (new netlist) | A 50%, B 56% | 49.98% | 56.02% | r24 floorplan checks |
| Size | about 50,000 instances (locked limit 100,000 cells) | 85,103 cells after the closing stage, 70,797 by sign-off's count (buffers and ties aside) | 86,637 cells after the closing stage | r20 floorplan checks and sign-off (size) |
| SLVT share | at most 28% of instances | 3.0% | 2.1% (RVT, which the specification leaves free, on 109 clock cells and 2 registers) | A: r21 floorplan check; B: r23 floorplan check |
| Pin sides and revision B's pins | ISP west, NoC south, encoder east, the rest north; B's west, south and east pins at A's coordinates | all on their sides; flow/pins_a.csv equals the table written from this database | west, south and east equal to flow/pins_a.csv, north in order on the lowered edge | r20 floorplan checks and pin table comparison |
| Signal routing M1 to M7, M8 and M9 power only |  | signals on M2 to M7 | signals on M2 to M7 | r20 floorplan checks and sign-off (routing) |
| DRC, LVS, router violations | none | 0 router violations; DRC and LVS pass | 0 router violations; DRC and LVS pass | r20 and r23 (B's leaf stage) router; A: r22 sign-off; B: r23 sign-off |
| Static IR drop | at most 3% per rail | 1.47% VDD, 1.09% VSS at 163.0 mW | 1.74% VDD, 1.57% VSS at 161.4 mW | A: r22 sign-off; B: r23 sign-off |
| RTL against the routed netlist (rtl check) | pass | pass (28 of 34,748 compare points rest on 20,000 random cycles) | pass (the same) | r20 sign-off |
| Revision B against revision A | equal logic, pins kept |  | equiv against revision A's synthesized netlist passes (10,597 registers, 153 outputs, 2,260 macro inputs); frozen pin order passes, logic open (tool row, 10,451 scan-input changes, against revision A's signed-off database) | r20 (equiv figures) and r23 sign-off of revision B |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons (r24 on the RTL of 07b900e: the same) | same RTL | r18 make coverage; r20 sign-off (coverage) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (r24 on the RTL of 07b900e: the same, the same two survivors) | same RTL | r18 make mutants; r20 sign-off (mutants) |
| Hand-off views | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, mode SDCs | views/eis_a from r21 after the trim (Liberty rewritten, LEF unchanged); views check passed and caught its three faults | views/eis_b from r23 after the trim; views check passed and caught its three faults; sign-off's rebuilt check passed | A: r21 make views views-fault, r22 sign-off (rebuilt); B: r23 |

The figures of each run are in the runs record (runs/index.rst and one record a run).

## Exit criteria

| Exit criterion | How it is shown | Result |
| --- | --- | --- |
| Both revisions pass sign-off against the targets | `signoff run signoff/eis_a.toml` and `signoff/eis_b.toml`, whole runs, and our own checks (`make signoff` runs both) | on the netlist before commit 07b900e: revision A SIGNOFF PASS (r22, and r23 at 87e0083; whole runs on the build of a checkout, not from a clean one), revision B SIGNOFF OPEN on the frozen tool row alone (r23); on the current netlist not yet run (r24 reached detailed route and the final stage on both) |
| One pixel per clock sustained across strips of both streams | bench test `workload` (both streams at 512 x 64, several strips each, NoC latency 2,000 cycles), figure `pixels_per_clock` | 1.0000 (r18 `make bench`, commit c629e8d; the bench check passed in both revisions' sign-off runs in r20) |
| Correction latency on small frames, scaling by profile length within 40,000 cycles | bench test `latency` (256 x 16 and 1024 x 64, 136 and 544 profile entries), and sign-off's goals check, which extrapolates to 4K | 2,971 and 7,051 cycles, 31,611 cycles at 4K (r18 `make bench`; goals check passed in r20) |
| Revision B's netlist equivalent to revision A's, and its west, south and east pins at revision A's coordinates | sign-off's equiv (revision B's final netlist against revision A's synthesized netlist) and frozen pin_order, and the floorplan check against the committed pin table `flow/pins_a.csv`; faults pin_table_moved (moved pin) | equiv passed and frozen pin order passed (r20, 0a1c117); the floorplan check found every west, south and east pin as in the table (r20); pin_table_moved caught in both revisions' faults checks (r20). The frozen logic item is open (tool row) |
| Hand-off: GDS, LEF abstracts and timing models of both revisions, and the runs record | `make views` (and `CONFIG=flow/eis_b.mk BUILD=build/eis_b`) with `scripts/check_views.tcl` and its three faults, sign-off's rebuilt check against views/eis_a and views/eis_b, and runs/ | both revisions' views written, read back and compared in r20; the release run and its checksums are not made yet |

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
  gatesim, bench, coverage and mutant checks passed on both revisions' routed netlists of the RTL
  of c629e8d (r20); on the current RTL the bench, coverage and mutant checks pass (r24).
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
- On the netlist of the RTL before commit 07b900e: revision A passed every sign-off check in a
  whole run on its trimmed database (r22, SIGNOFF PASS, seven faults caught), and revision B every
  check but its frozen tool row (r23, seven faults caught).
- On the same netlist, register skew of both revisions within the specification's 60 ps at
  typical, routed: revision A 58.9 ps (r21), revision B 59.2 ps (r23). Revision B's took a seventh attempt: the clock leaf
  stage (`make leaf`), which moves a register clocked straight from a branch net to a leaf net
  and reroutes the two nets, and RVT as a third flavour in its trim, whose leaf step of about 5 ps
  fits the band that the derates leave.
- The clock trim (`make trim`, after the closing stage and the clock leaf stage): clock cells
  swapped between threshold flavours (SLVT and LVT, on revision B also RVT) on the extraction to balance the register arrivals at typical, the slack that this costs
  mended by swaps on the missing paths' own clock branches, and every corner and mode checked
  before any swap is applied (r21). Sign-off, the views and the own checks read its database.
- The skew fault delays the leaf driver that clocks the most flip-flops, and fails if the leaf
  clocks none; on r21's trimmed tree the old fault's leaf drove only a dummy load (r22).
- Hand-off views of both revisions: the LEF abstract and Liberty models at SS, TT and FF,
  committed in views/eis_a and views/eis_b (r20), compared with the rebuilt ones by sign-off,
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
  sign-off faults, each script or patch opening with 'deliberate test bug'. In r20 six of seven
  are judged and caught on each revision, in r22 all seven on revision A and in r23 all seven on
  revision B.

Open (each in signoff/pending or the run records):

- Revision B on the current netlist (r26): its trim is withheld by its checks (setup 4.6 ps at SS
  against the trim's 5 ps margin on the paths from `u_profile/corr_stream_q`, skew 58.4 ps in
  that trial), so its views, own checks and sign-off are not run; next, move that register to an
  earlier leaf or plan for its paths with the margin kept. The margin was not lowered.
- The current netlist (RTL of commit 07b900e) is closed for revision A only (r26): in r24 both revisions passed
  global route with no overflow after the clock gate copies and detailed route with no violation,
  and the closing stage, clock leaf
  stage, trim, hand-off views, own checks and whole sign-off runs of both revisions remain.
  views/eis_a and views/eis_b are of the netlist before 07b900e, so sign-off's rebuilt check fails
  until they are written again. The closing figures of the table above are of the earlier netlist; revision A's r26 figures are in runs/r26_trim_plan.rst.

- Both revisions' register skew lies less than 1.1 ps under the 60 ps budget (58.9 and 59.2 ps),
  and revision A's margins after the trim are small (+5.5 ps of setup and +1.4 ps of hold at
  sign-off). Revision B's register spread at the slow corner, which has no budget, is 109.9 ps
  (revision A 98.6 ps), since its RVT clock cells slow down more there. `make delay`, r22's
  delay-buffer trial, stays outside revision B's flow.
- The closing stage reads its constraints before the extraction, so the port references pick
  their register on timing without wires. The trim's checks, which read the extraction first,
  gave sign-off's own figures, where the closing stage had shown -15.9 ps of hold on revision B's
  scan_in[1] path that sign-off never had. The closing stage is not changed yet.
- Revision B: the frozen check counts its own scan order as a logic change (a 'tool:' row,
  tried again with signoff 1.6d from r15 to r23; 10,451 changes on the new netlist, every one a
  scan input; the scan shift simulation stands in). The east-pair floorplan was stopped at
  placement (r13).
- The scan outputs are the tightest output paths because the stitch order ends each chain far
  from its scan_out pin.
- Detailed routing takes 35 to 38 GB whatever the number of nets it routes (the closing stage's
  reroutes too), so only one fits on this 47 GB machine at a time; the route and closing stages
  wait for each other on a lock file. The first closing-stage route of each revision stops on
  DRT-1231 at a scan enable pin of an untouched flop and is run again (up to 35 minutes lost).
- Two surviving mutants (correlator `drain_stream`, sequencer `fit_keep[1]`), which change no
  output for any input. The rules they break inside the design cannot be checked by a bench that
  the sign-off accepts, and the specification gives the rules and the reasons.
- The design is about 55% above the planned 50,000 instances at the smallest lane count.
- `make signoff` routes revision B after revision A, one detailed route at a time, and takes
  about 7 hours by the stage times of r14 to r20. It has not been run end to end since r09, and
  the release run has not been made.
- CI takes about 35 minutes (37 in a local run of .ci/run on a fresh clone in r23, and 50 in r24 on
  7 cores beside a detailed route, 11 passed), against an aim of 20: placement and the scan shift
  simulation are most of it.
- The mode SDCs of the hand-off folder source sign-off's SDC procedures for the mean clock
  arrival (`/opt/signoff/sdc.tcl`), which an integrator does not have.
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

`make signoff` rebuilds both revisions from a clean checkout. Revision A's synthesis runs first,
because revision B starts from its netlist. Revision B then goes through global route on 4
threads beside revision A, which goes to GDS, through the closing stage, the clock leaf stage and the clock trim to its hand-off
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
collected with the GDS, netlist, SPEF and mode SDCs in `build/eis_a/handoff`),
`eco` (the closing stage), `leaf` (registers on a branch clock net moved to a leaf net), `trim` (the clock trim), `delay` (revision B's clock delay trial, outside
its flow), `layout-image`, `congestion` and `image`; `CONFIG=flow/eis_b.mk BUILD=build/eis_b` selects
revision B. Revision B has no synthesis of its own: its `synth` runs revision A's if that is out of
date, takes revision A's `1_2_yosys.v` through the flow's `SYNTH_NETLIST_FILES`, and fails unless
the copy is byte-identical. A stage runs again only when the content of its inputs changes. Other targets:
`make bench`, `coverage`, `mutants`, `early`, `check-floorplan`, `reset-x`, `scan-shift`,
`views-fault`, `clock-report` and `clock-report-fault` (on the trim stage's database), and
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
(58.9 ps) passes the clock report, and its fault was caught in r22 (128.0 ps); revision B's
(59.2 ps) in r23 (`make clock-report-fault`: 122.6 ps). Every revision B fault except
reset_never_asserted needs revision B's placed or closing-stage database.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` checks that each
is on the path before it starts.
