# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

![Revision A after the closing stage](runs/img/r17_closing_a.png)

Revision A after detailed routing and the closing stage (run r17), signal metals M2 to M7: the
four profile macros along the north edge, the bank groups of the two streams along the south
edge, and the logic between them.

## Status

The RTL changed after r17 (finding 2 of the review, high-fanout selects): the profile unit's
beat sum and cache entry are now registered in each stream's cache, the entry as twelve one-hot
selects, in place of one shared 4-bit select whose buffer tree took 250 ps of revision B's worst
path (run r17, u_profile/a_entry[1] into stream 0's cache). The bench, coverage, the four-state
reset simulation and the mutant check pass on it (29 of 30 killed, the same two survivors). Both
revisions are being rebuilt from the new synthesized netlist (run r18); until that run is
recorded, every figure below comes from the netlist before the change, and the committed views
and runs/signoff.csv rows are from r17.

Nothing is signed off. Revision A was rebuilt in r17 from its tree step with the clock balance at
global route (`EIS_GRT_BALANCE`, flow/scripts/grt_balance.tcl): BUFx2 stages in front of early
subtrees and SLVT on late ones, planned on the global route's parasitics at typical, before the
global route's repair. Its register skew after routing and the closing stage fell from 112.7 ps
(r14) to 78.2 ps, and setup, hold at all three corners, slew, DRC, LVS, IR, the rtl check and
every other check that signoff makes of the design pass on its closing-stage database (whole
sign-off run of r17, commit cca8919), as do our floorplan check (pin table, utilization 51.62%,
SLVT 1.6%) and the scan shift simulation through all 16 chains. The run ends SIGNOFF OPEN, not PASS: the skew is still over
the specification's 60 ps in our own clock report, and the sign-off fault that should show the
skew budget catching a delayed leaf cannot be judged while the clean tree misses it. Both stand in
signoff/pending. The extraction reads the leaf groups' insertion 44 ps lower than the global
route, with 6.5 ps of standard deviation from group to group, and that spread is what is left
(67.7 ps at global route, 78.3 ps extracted).

Revision B went through the closing stage on r16's database with the flow before the balance
(commit 97785f5). Hold now passes at all corners, setup misses by 30.3 ps at SS (31 endpoints,
from -55.0 ps) and one output by 5.9 ps, 13 pins at FF are over the slew limit by up to 6.2 ps,
and its skew is 116.9 ps (r17). The setup misses lie on the profile unit's select fan-out
(a_entry, a_sum), finding 2 of the review, which no run has addressed yet; the slew misses are
data pins in the profile unit. Everything else in
its whole sign-off run passes, DRC and LVS included, apart from the frozen logic item (the 'tool:'
row) and the skew fault, which fails like revision A's; runs/signoff.csv now holds a row for
each revision. Revision B was not rebuilt with the balance; in a scratch session on its global route the
balance took the skew from 151.9 to 65.6 ps before repair.

The figures of revision A come from run r17: synthesis, floorplan and placement of commit 79826c3
(r09), the tree step, global route with the balance (commit 98190b7), detailed route, final
stage, closing stage and views, and the whole sign-off run at commit cca8919. Revision B's come
from r16 (r12's placement, the tree step at commit 2fc7e7f, global route, detailed route and
final stage at commit 48601e4) and r17 (closing stage with the flow of commit 97785f5, views and
the whole sign-off run at commit cca8919), unless a row names another run.

| Target | Specification | Revision A | Revision B | Run |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | +16.6 ps (worst u_warp/s4_code[9] into parked_samples[68]) | -30.3 ps after the closing stage (31 endpoints, u_profile/a_entry[1] into stream 0's cache); -5.9 ps on one output (a_sum[0] to scan_out[9]) | A: r17 sign-off; B: r17 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +5.6 ps slow, +7.0 ps typical, +3.9 ps fast | +4.2 ps slow, +5.7 ps typical, +3.4 ps fast after the closing stage (r16's final stage: -11.3 ps at FF) | A: r17 sign-off; B: r17 sign-off |
| Slew at every pin | at most 320 ps | no pin over, both modes, SS and FF | 13 pins over at FF after the closing stage, up to 326.2 ps (u_profile/_25657_/A), both modes | A: r17 sign-off; B: r17 sign-off |
| Register skew of clk_core, typical, routed | at most 60 ps | 78.2 ps after the closing stage (insertion 256.0 to 334.2 ps, mean 289.7 ps), with the balance at global route; 67.7 ps at global route; r14 without it 112.7 ps | 116.9 ps after the closing stage (236.4 to 353.3 ps, mean 299.2 ps), not rebuilt with the balance; r15's tree 299.8 ps | A: r17 clock report; B: r17 clock report |
| Clock-pin slew at typical | at most 60 ps | 23.0 ps | 28.5 ps | r17 clock reports |
| Port registers from the mean clock arrival | at most 5% of the period (42 ps) | 22.0 ps at SS | clocks check passes | r17 sign-off (clocks) |
| Macro clocks against the registers, typical | reported | macro mean 4.6 ps after the register mean | macro mean 1.6 ps after the register mean | r17 clock reports |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | same netlist | r17 sign-off (bench) |
| Correction latency at 4K | at most 40,000 cycles | 31,611 cycles (extrapolated from 136 and 544 entries) | same netlist | r17 sign-off (goals) |
| Die area | A 61,350 to 63,800 um2, B 55,050 to 57,000 um2 | 62,562 um2 (304.9 x 205.2 um) | 55,977 um2 (304.9 x 183.6 um) | r17 sign-off; r12 |
| Utilization | A 50%, B 56% | 51.62% routed, 51.96% with taps and endcaps (11,488 um2 of cells) | 55.92% placed (r12), 57.84% routed after the closing stage, 58.23% with taps and endcaps | A: r17 floorplan check and sign-off; B: r12, r17 floorplan check |
| Size | about 50,000 instances (locked limit 100,000 cells) | 78,093 synthesized cells, 85,215 placed cells routed (718 of them the balance's delay buffers) | same netlist | r17 |
| SLVT share | at most 28% of instances | 1.6% | 2.2% | r17 floorplan checks |
| Pin sides and revision B's pins | ISP west, NoC south, encoder east, the rest north; B's west, south and east pins at A's coordinates | all on their sides, equal to the committed pin table | west, south and east equal to the table, north in order | r17 floorplan checks (closing-stage databases) |
| Signal routing M1 to M7, M8 and M9 power only | | no signal wire above M7 | no signal wire above M7 | r17 sign-off (routing) |
| DRC, LVS, router violations | none | DRC pass (258 rules), LVS pass, 0 router violations | DRC pass, LVS pass, 0 router violations (closing stage) | r17 sign-off |
| Static IR drop | at most 3% per rail | 1.26% VDD, 1.08% VSS at 161.2 mW | 1.64% VDD, 1.57% VSS at 162.7 mW (closing stage) | r17 sign-off |
| RTL against the routed netlist (rtl check) | every register proved | every register, output and macro input | passes (closing stage) | r17 sign-off |
| Revision B against revision A | equal logic, pins kept |  | equiv passes; frozen pin order passes, logic fails on the scan order (tool row, the same 10,407 changes in r15, r16 and r17); every west, south and east pin as in the pin table, north in order | r17 sign-off; r16 floorplan check |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | same RTL | r17 sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | same RTL | r17 sign-off |
| Hand-off views | LEF abstract, Liberty at SS, TT and FF | committed in views/eis_a, equal to the rebuilt ones | committed in views/eis_b, equal to the rebuilt ones | r17 sign-off (rebuilt) |

The figures of each run are in [runs/](runs/index.rst).

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes for both revisions in doc/, and
  the bit-exact reference model in model/.
- Full-size RTL in rtl/ (LANES = 32) and the self-checking testbench in tb/: all twelve runs pass,
  with 100% line and branch coverage. The RTL is frozen at commit c20cbf5, and the rtl check
  proves every register of the routed netlist.
- Constraints for func and shift, and the flow's own constraints with the test controls free;
  the flow of revision A through placement, clock tree, global route, detailed route, GDS, the
  closing stage and the hand-off views, with our own synthesis script, floorplan, power grid,
  scan, clock tree (SRAM branches, late and early leaves, port-register branches) and repair.
- The closing stage (`make eco`): repair of slew, hold and setup on the routed database with its
  extraction at SS, TT and FF, and a reroute of only the touched nets. On r11's database it took
  setup from -30.8 to +18.1 ps and fast hold from -11.7 ps to +4.9 ps, and left no pin over the
  slew limit (r14); on r17's database of revision A, from -28.3 to +15.9 ps and from -12.1 to
  +5.1 ps. Every sign-off check of revision A passes on its database (r17). A detailed route that
  stops on DRT-1231 is run again in a session of its own with the named pin's net rerouted too;
  revision B's closing stage needed it once (r17).
- Revision B routed with no router violation (r15, and again in r16 with its new tree). The tree
  step keeps every clock wire of revision B out of the profile row (`flow/scripts/cts_channels.tcl`),
  which took its routed skew from 299.8 to 132.0 ps and its clock-pin slew from 266.6 to 32.3 ps,
  and made sign-off's clocks check pass (r16).
- The clock report judges a tree at global route (`EIS_CLOCK_GLOBAL_ROUTE`). Its whole skew came
  within about 5 ps of the extraction on both revisions' r11 and r12 trees (r16), but per leaf
  group the two differ by 6.5 ps of standard deviation (r17).
- The clock balance at global route (`EIS_GRT_BALANCE`, r17): delay stages in front of early
  subtrees and SLVT on late ones, planned on the global route's parasitics at typical in a
  session of its own, before the global route's repair. Revision A's register skew went from
  113.6 to 67.7 ps at global route and from 112.7 to 78.2 ps after routing and the closing stage,
  with setup and hold passing at sign-off.
- Hand-off views of both revisions: the LEF abstract and Liberty models at SS, TT and FF,
  committed in views/eis_a (r17) and views/eis_b (r17, from revision B's closing stage on r16's
  database), compared with the rebuilt ones by sign-off, and a hand-off folder with the GDS,
  netlist, SPEF and mode SDCs.
- Scan: 16 chains stitched by location, each in one clock domain, every scan pin buffered, and
  the scan shift simulation through every chain, ending with both resets and a frame pair,
  passing on the placed and the routed netlist.
- Revision B takes revision A's synthesized netlist (byte-identical copy), and its floorplan
  check compares it with revision A's committed pin table (`flow/pins_a.csv`). Its sign-off
  configuration holds equiv against revision A's synthesized netlist and [frozen] logic and pin
  order against revision A's final database.
- The project's own checks, each seen to fail on a faulty input, and seven of them entered as
  sign-off faults; six are judged and caught on revision A (r14, r17).

Open (each in signoff/pending or the run records):

- Register skew of clk_core on revision A: 78.2 ps at the typical corner after the closing stage
  against the 60 ps budget (r17), which counts the 5% OCV of the whole insertion delay (about
  29 ps at 290 ps). Four attempts: buffers added and bypassed on the extraction (85.1 ps, broke
  setup, r14), LVT-to-SLVT swaps of late-side clock cells through the closing stage (84.6 ps,
  -7.6 ps of setup, r16, off), and the balance at global route (78.2 ps with setup and hold
  passing, r17, in the flow), after the tree step's own balance on placement parasitics (112.8 ps,
  r11). What limits the last: the global route's parasitics read each leaf group's insertion
  44 ps higher than the extraction, unevenly (6.5 ps of standard deviation, 28.5 ps from end to
  end), so that 67.7 ps at global route became 78.3 ps extracted. Calibrating the estimate's
  layer resistance and capacitance against the extraction, or a balance on the extraction, is
  next. Until the skew is met, the skew fault of the sign-off run cannot be judged (both
  revisions).
- Revision B: its closing stage (r17, on r16's database with the flow before the balance) left
  setup at -30.3 ps (31 endpoints) and one output at -5.9 ps on the profile unit's select
  fan-out, 13 pins at FF up to 326.2 ps of slew, and 116.9 ps of skew; its late side is stream
  0's right row clock, whose ICG and registers stand in stream 1's pin channel. Hold, DRC, LVS,
  IR, equiv, rtl, gatesim and the rest pass in its whole sign-off run. It has not been rebuilt
  with the balance at global route (in a scratch session: 151.9 to 65.6 ps before repair). The
  frozen check counts revision B's own scan order as a logic change (a 'tool:' row, tried again
  with signoff 1.6d in r15, r16 and r17; the scan shift simulation stands in). Our floorplan
  check against the pin table and the scan shift simulation pass on its closing-stage database
  (r17). The east-pair floorplan was stopped at placement (r13).
- High-fanout selects (finding 2 of the review): every setup miss of revision B, and revision
  A's misses in r16, run through the profile unit's select registers (a_entry, a_sum) and their
  buffer trees, up to 250 ps of a 735 ps data path (r17). 525 signal nets have more than 32 loads
  in revision A's routed netlist. Duplicating the select registers in the RTL, or a fanout limit,
  needs a rebuild of both revisions and was not run.
- Detailed routing takes 31 to 38 GB whatever the number of nets it routes (the closing stage's
  reroutes too), so only one fits on this 47 GB machine at a time. `MALLOC_ARENA_MAX=2` made its
  pin access over four times slower and was stopped before its memory could be read (r15).
- Two surviving mutants (correlator `drain_stream`, sequencer `fit_keep[1]`), which change no
  output for any input. The rules they break inside the design cannot be checked by a bench that
  the sign-off accepts, and the specification gives the rules and the reasons.
- The design is about 55% above the planned 50,000 instances at the smallest lane count.
- `make signoff` routes revision B after revision A, one detailed route at a time. From the
  stage times of r14 and r15 it takes about 7 hours (revision A about 3 h 45 min with its
  sign-off run, then revision B's route, closing stage and sign-off run about 3 hours), and it has
  not been run end to end since r09.
- CI takes about 40 to 48 minutes, against an aim of 20: placement and the scan shift simulation
  are most of it.
- The mode SDCs of the hand-off folder source sign-off's helper for the mean clock arrival
  (`/opt/signoff/sdc.tcl`), which an integrator does not have.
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
threads beside revision A, which goes to GDS, through the closing stage and to its hand-off
views. Then `signoff run signoff/eis_a.toml` and our own checks on revision A's closing-stage
database (the floorplan check, the clock report with its skew budget and fault, the pin table
comparison and its fault, the scan shift simulation, the four-state reset simulation). Only then
is revision B routed and closed on 8 threads, because one detailed route takes about 40 GB,
followed by its sign-off run and own checks. The target fails if any step fails. It has not run end to end
since r09 (2 h 29 min, revision A to GDS and revision B to global route); detailed routing and
the closing stage take about an hour each per revision, and the whole target about 7 hours. Note that a stage target run in a build
folder whose inputs have changed rebuilds every later stage there.

Stage targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `views`
(LEF abstract and a Liberty model for SS, TT and FF, read back by `scripts/check_views.tcl`, and
collected with the GDS, netlist, SPEF and mode SDCs in `build/eis_a/handoff`),
`eco` (the closing stage), `layout-image`, `congestion` and `image`; `CONFIG=flow/eis_b.mk BUILD=build/eis_b` selects
revision B. Revision B has no synthesis of its own: its `synth` runs revision A's if that is out of
date, takes revision A's `1_2_yosys.v` through the flow's `SYNTH_NETLIST_FILES`, and fails unless
the copy is byte-identical. A stage runs again only when the content of its inputs changes. Other targets:
`make bench`, `coverage`, `mutants`, `early`, `check-floorplan`, `reset-x`, `scan-shift`,
`views-fault`, `clock-report` and `clock-report-fault` (on the closing stage's database).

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
(78.2 ps on revision A and 116.9 ps on revision B in r17), because its clean copy fails the clock report too. Every revision B fault except
reset_never_asserted needs revision B's placed or closing-stage database.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` checks that each
is on the path before it starts.
