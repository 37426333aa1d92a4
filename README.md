# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

![Revision A after the closing stage](runs/img/r19_closing_a.png)

Revision A after detailed routing and the closing stage (run r19, new netlist), signal metals M2 to M7: the
four profile macros along the north edge, the bank groups of the two streams along the south
edge, and the logic between them.

## Status

Nothing is signed off. Both revisions are on the new netlist (select registers in each stream's
cache, commit c629e8d, for finding 2 of the review), and both now pass setup, hold and slew at
sign-off. What keeps both from SIGNOFF PASS is the register skew of clk_core against the
specification's 60 ps budget (and with it the skew fault of each sign-off run); for revision
B also the frozen check's 'tool:' row on its scan order, and for revision A one port register
3.1 ps over its clock limit and the checks of the whole sign-off run that have not run on its new
database (rtl, equiv, gatesim, faults and the rest).

Run r19 (commits 781c676 to this one):

- Revision B went through its closing stage, views and the whole sign-off run for the first time
  on the new netlist. Setup passes at every corner (worst +13.6 ps at SS, where the final stage
  missed by 52.4 ps on a scan output and by 29.3 ps between registers), hold passes (+0.5 ps at
  FF) and no pin is over the slew limit; LVS, DRC, IR, rtl, equiv and every other check passed.
  Its skew is 105.5 ps. Its closing stage ran with the scripts of commit b14fb02 (pin swaps
  allowed, one round), not with this commit's.
- The closing stage no longer swaps pins or clones gates in its repair: a swap changes a routed
  net's pins, the net loses its extraction and is timed as a wire of no length, and r18's one
  setup miss of revision A (-9.1 ps into a profile macro) came from such a swap on a 54-sink
  net. With that change revision A's closing stage passed setup (+14.5 ps at SS), hold (+4.8 ps
  at FF) and slew at sign-off, and LVS, DRC, IR, routing, placement and size passed too
  (sign-off's checks that fitted into the session); one port register misses its clock limit
  by 3.1 ps (see below). The stage now has a second round on the first round's
  extraction where that still misses; on revision A it ran (first round +6.4 ps of setup at
  sign-off) on a test that judged slew too strictly. Revision A's skew is 89.5 ps.
- The floorplan check counts utilization as the specification defines it (the synthesized,
  scan-inserted netlist's cells and macros over the core), so revision B reads 56.01%; its
  closing-stage database holds 58.26% with the tree's and the repairs' cells.

The table gives, for each revision, the newest figure and the run it comes from; every figure is
on the new netlist (commit c629e8d on) unless it names r17.

| Target | Specification | Revision A | Revision B | Run |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | +14.5 ps after the closing stage (u_profile/a_valid into the profile macro u_ram_s0_m0, wd_in[55]); after its first round +6.4 ps; r18 -9.1 ps | +13.6 ps after the closing stage (u_profile/corr_swap_q into u_correlator/cur_entry[6]); scan outputs +16.8 ps | A: r19 sign-off (slack); B: r19 sign-off |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | passes, worst +4.8 ps at FF (SS +5.3 ps, TT +6.4 ps) | passes, worst +0.5 ps at FF (u_strip_fetch/fill_data[40] into a luma macro) | A: r19 sign-off (slack); B: r19 sign-off |
| Slew at every pin | at most 320 ps | no pin over, both modes, all corners | no pin over, worst 291.8 ps at FF | A: r19 sign-off (electrical); B: r19 sign-off |
| Register skew of clk_core, typical, routed | at most 60 ps | 89.5 ps after the closing stage (insertion 294.1 to 383.6 ps, mean 339.5 ps); r18 87.8 ps; r17 on the old netlist 78.2 ps | 105.5 ps after the closing stage (280.4 to 385.9 ps, mean 327.6 ps) | r19 clock reports |
| Clock-pin slew at typical | at most 60 ps | 31.4 ps | 38.4 ps | r19 clock reports |
| Port registers from the mean clock arrival | at most 5% of the period (42 ps) | 45.2 ps at SS on one of 292 (the first flop of scan chain 14), over the limit; r17 22.0 ps | 31.7 ps at SS | r19 sign-off (clocks) |
| Macro clocks against the registers, typical | reported | macro mean 0.4 ps before the register mean | macro mean 15.7 ps after the register mean | r19 clock reports |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | same netlist; the sign-off bench passed | r18 make bench; B: r19 sign-off (bench) |
| Correction latency at 4K | at most 40,000 cycles | 31,611 cycles (extrapolated from 136 and 544 entries: 2,971 and 7,051 cycles) | 31,611 cycles | r18 make bench; B: r19 sign-off (goals) |
| Die area | A 61,350 to 63,800 um2, B 55,050 to 57,000 um2 | 62,429 um2 (304.2 x 205.2 um) | 55,858 um2 (304.2 x 183.6 um) | A: r19 views check (LEF size); B: r19 sign-off (goals) |
| Utilization (netlist cells and macros over the core) | A 50%, B 56% | 49.98% (the closing-stage database: 51.85%, 52.19% with taps and endcaps) | 56.01% (the closing-stage database: 58.26%, 58.64% with taps and endcaps) | r19 floorplan checks |
| Size | about 50,000 instances (locked limit 100,000 cells) | 85,139 cells after the closing stage | 86,629 cells after the closing stage; 70,797 by sign-off's count (buffers and ties aside) | r19 floorplan checks; B: r19 sign-off (size) |
| SLVT share | at most 28% of instances | 2.8% | 2.1% | r19 floorplan checks |
| Pin sides and revision B's pins | ISP west, NoC south, encoder east, the rest north; B's west, south and east pins at A's coordinates | all on their sides; flow/pins_a.csv equals the table written from this database | west, south and east equal to flow/pins_a.csv, north in order on the lowered edge | r19 floorplan checks and A's pin table comparison |
| Signal routing M1 to M7, M8 and M9 power only |  | signals on M2 to M7 | signals on M2 to M7; sign-off's routing check passed | r19 floorplan checks; B: r19 sign-off |
| DRC, LVS, router violations | none | 0 router violations; DRC and LVS passed | 0 router violations; DRC and LVS passed | r19 sign-off |
| Static IR drop | at most 3% per rail | 1.41% VDD, 1.09% VSS | 1.74% VDD, 1.56% VSS at 161.4 mW | r19 sign-off |
| RTL against the routed netlist (rtl check) | every register proved | passed on r17's old netlist; not run on the new one | passed (28 of 34,748 compare points on 20,000 random cycles) | A: r17 sign-off; B: r19 sign-off |
| Revision B against revision A | equal logic, pins kept |  | equiv against revision A's synthesized netlist passed; frozen pin order passes, logic fails on the scan order (tool row, 10,451 changes); every west, south and east pin as in the pin table, north in order | r19 sign-off (equiv, frozen) and floorplan check |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | same RTL; the sign-off coverage check passed | r18 make coverage; B: r19 sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | same RTL; the sign-off mutant check passed (the same two survivors) | r18 make mutants; B: r19 sign-off |
| Hand-off views | LEF abstract, Liberty at SS, TT and FF | committed in views/eis_a from r19's closing stage; the views check passed and caught its three faults | committed in views/eis_b from r19's closing stage; the views check passed and caught its three faults; sign-off's rebuilt check passed | r19 make views views-fault |

The figures of each run are in [runs/](runs/index.rst).

## Closed and open

Closed at this commit:

- Specification, interface, review table and integration notes for both revisions in doc/, and
  the bit-exact reference model in model/.
- Full-size RTL in rtl/ (LANES = 32) and the self-checking testbench in tb/: all twelve runs pass,
  with 100% line and branch coverage. The RTL was frozen at commit c20cbf5 and changed once
  since, at commit c629e8d, for the select registers (the reason is r17's path report); the rtl
  check proved every register of r17's routed netlist and has not run on the new one yet.
- Constraints for func and shift, and the flow's own constraints with the test controls free;
  the flow of revision A through placement, clock tree, global route, detailed route, GDS, the
  closing stage and the hand-off views, with our own synthesis script, floorplan, power grid,
  scan, clock tree (SRAM branches, late and early leaves, port-register branches) and repair.
- The closing stage (`make eco`): repair of slew, hold and setup on the routed database with its
  extraction at SS, TT and FF, and a reroute of only the touched nets. On r11's database it took
  setup from -30.8 to +18.1 ps and fast hold from -11.7 ps to +4.9 ps, and left no pin over the
  slew limit (r14); on r17's database of revision A, from -28.3 to +15.9 ps and from -12.1 to
  +5.1 ps. Every sign-off check of revision A passed on its database (r17). A detailed route that
  stops on DRT-1231 is run again in a session of its own with the named pin's net rerouted too;
  revision B's closing stage needed it in r17 and r19 and revision A's in r18 and r19. Since r19
  its repair swaps no pins and clones no gates (a swap had left a 54-sink net timed with no wire,
  and r18's -9.1 ps of revision A came from it; the first round of r19 then passed at sign-off
  with +6.4 ps), a second round repairs on the first round's extraction where that still misses,
  and the detailed routes of both revisions take one lock file, so that only one runs at a time.
- Revision B routed with no router violation (r15, r16 with its new tree, r18 on the new
  netlist), and on the new netlist through its closing stage, views and the whole sign-off run
  (r19): setup, hold, slew, LVS, DRC, IR, rtl, equiv and every other check passed; only the skew
  fault and the frozen check's 'tool:' row are open. The tree step keeps every clock wire out of the profile row
  (`flow/scripts/cts_channels.tcl`), which took revision B's routed skew from 299.8 to 132.0 ps
  and its clock-pin slew from 266.6 to 32.3 ps (r16); revision A uses it too since r18, whose
  new placement left 18 crossings without it.
- High-fanout selects (finding 2 of the review): the profile unit's select registers are
  registered in each stream's cache, the entry one-hot (r18). The worst path from them at SS after
  detailed route is -0.4 ps on revision B and -4.2 ps on revision A, before the closing stage,
  with no buffer tree in front; r17's closing stage of revision B missed by 30.3 ps there.
- The clock report judges a tree at global route (`EIS_CLOCK_GLOBAL_ROUTE`). Its whole skew came
  within about 5 ps of the extraction on both revisions' r11 and r12 trees (r16), but per leaf
  group the two differ by 6.5 ps of standard deviation (r17).
- The clock balance at global route (`EIS_GRT_BALANCE`, r17): delay stages in front of early
  subtrees and SLVT on late ones, planned on the global route's parasitics at typical in a
  session of its own, before the global route's repair. Revision A's register skew went from
  113.6 to 67.7 ps at global route and from 112.7 to 78.2 ps after routing and the closing stage,
  with setup and hold passing at sign-off (r17, old netlist). Since r18 it runs all its rounds and
  takes back those after the best measured one; on the new netlist it reached 69.5 ps (A) and
  86.1 ps (B) in its estimate and 88.5 and 106.3 ps routed.
- Hand-off views of both revisions: the LEF abstract and Liberty models at SS, TT and FF,
  committed in views/eis_a and views/eis_b (both r19, new netlist), compared with
  the rebuilt ones by sign-off, and a hand-off folder with the GDS, netlist, SPEF and mode SDCs.
- Scan: 16 chains stitched by location, each in one clock domain, every scan pin buffered, and
  the scan shift simulation through every chain, ending with both resets and a frame pair,
  passing on the placed and the routed netlist.
- Revision B takes revision A's synthesized netlist (byte-identical copy), and its floorplan
  check compares it with revision A's committed pin table (`flow/pins_a.csv`). Its sign-off
  configuration holds equiv against revision A's synthesized netlist and [frozen] logic and pin
  order against revision A's final database.
- The floorplan check's utilization is the specification's figure (architecture, "Area"): the
  synthesized, scan-inserted netlist's cells and macros over the core, read from the floorplan
  stage's database, with the checked database's own figure as a note (r19); a settings copy
  with the target three points lower must fail it.
- The project's own checks, each seen to fail on a faulty input, and seven of them entered as
  sign-off faults; six are judged and caught on revision A (r14, r17).

Open (each in signoff/pending or the run records):

- Register skew of clk_core, against the 60 ps budget at typical, routed, which counts the 5%
  OCV of the whole insertion delay on each side: revision A 89.5 ps and revision B 105.5 ps
  after their closing stages (r19, new netlist); r17 on the old
  netlist: 78.2 ps (A, closing stage) and 116.9 ps (B). Four attempts on revision A: buffers added and bypassed on the extraction
  (85.1 ps, broke setup, r14), SLVT swaps of late-side clock cells in the closing stage (84.6 ps,
  -7.6 ps of setup, r16, off), the balance at global route (78.2 ps, r17, in the flow), and the
  same balance on layer RC fitted to the extraction (r18: no better correlation on the new trees,
  5.7 against 5.0 ps of spread per leaf group, 88.5 ps routed). What limits it: the global
  route's estimate differs from the extraction per leaf group by 5 to 6.5 ps of standard
  deviation and 27 to 45 ps from end to end, whichever layer RC it uses, and about 50 ps of the
  skew is the derates and the spread inside the groups at an insertion near 330 ps. A balance on
  the extraction in the closing stage, and a tree with less insertion, are what is left. Until
  the skew is met, the skew fault of the sign-off run cannot be judged (both revisions).
- Revision B: the frozen check counts its own scan order as a logic change (a 'tool:' row,
  tried again with signoff 1.6d in r15 to r19; 10,451 changes on the new netlist; the scan
  shift simulation stands in). Its closing stage of r19 ran with the scripts of commit b14fb02
  (pin swaps allowed, one round); the committed closing stage would rerun it. The east-pair
  floorplan was stopped at placement (r13).
- Revision A on the new netlist (r19): one port register is clocked 45.2 ps before the mean
  arrival of the port registers at SS, against the specification's 5% of the period (42.1 ps):
  `u_profile/g_stream[0].left_row[11][12]`, the first flop of scan chain 14, which scan_in[14]
  feeds (sign-off's clocks check, 1 of 292). Not yet repaired. Sign-off's slack, electrical, LVS,
  placement, size, routing, DRC and IR checks passed on the closing stage's database. The whole sign-off
  run has not been made on the new netlist, so the rtl, equiv, gatesim and fault checks of
  revision A and its runs/signoff.csv row are r17's.
- The closing stage's second round judges slew against the constraints that its first round
  wrote, which carry the first round's margin (288 ps): on revision A it ran for 3 pins
  (the output port `noc_araddr[12]` at 324.0 ps in its own timing, and two pins at 289 ps)
  where sign-off counted none over 320 ps on the same database (r19).
- Detailed routing takes 31 to 38 GB whatever the number of nets it routes (the closing stage's
  reroutes too), so only one fits on this 47 GB machine at a time; the route and closing stages
  now wait for each other on a lock file (r19). `MALLOC_ARENA_MAX=2` made its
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
`views-fault`, `clock-report` and `clock-report-fault` (on the closing stage's database), and
`clock-rc` (the clock layers' RC fitted to the final stage's extraction by
`scripts/clock_rc_fit.py`, written into the build folder to compare with the committed
`flow/scripts/grt_clock_rc.tcl`; it needs Python's numpy).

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
(89.5 ps on revision A and 105.5 ps on revision B in r19), because its clean copy fails the clock report too. Every revision B fault except
reset_never_asserted needs revision B's placed or closing-stage database.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` checks that each
is on the path before it starts.
