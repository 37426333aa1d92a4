# Kaituna-EIS

Kaituna-EIS is the electronic image stabilization engine of a fleet dashcam SoC. It measures the
motion of the road and cabin cameras (3840 x 2160 at 60 fps each) from a luma tap of the ISP,
smooths each camera path, and warps every frame from DRAM with a fixed 10% crop zoom, sending one
pixel per clock to the encoder. It is one flat block, `kaituna_eis`, in ASAP7 at 1.188 GHz
(842 ps), with 20 SRAM macros, built in two outlines: revision A at 50% utilization and
revision B at 56%.

![Revision A after the closing stage](runs/img/r18_closing_a.png)

Revision A after detailed routing and the closing stage (run r18, new netlist), signal metals M2 to M7: the
four profile macros along the north edge, the bank groups of the two streams along the south
edge, and the logic between them.

## Status

Nothing is signed off, and both revisions are in the middle of a rebuild (run r18, commits
c629e8d to b14fb02). The RTL changed after r17 for finding 2 of the review (high-fanout
selects): the profile unit's beat sum and cache entry are now registered in each stream's cache,
the entry as twelve one-hot selects, in place of one shared 4-bit select whose buffer tree took
250 ps of revision B's worst path in r17. The bench, coverage, the four-state reset simulation
and the mutant check (29 of 30, the same two survivors) pass on it. Both revisions were rebuilt
from the new synthesized netlist through detailed route and the final stage; revision A also
through the closing stage (see below). On both, the select registers' worst path at SS after
detailed route is within a few ps of zero (revision B -0.4 ps, revision A -4.2 ps, before the
closing stage), where r17's closing stage of revision B missed by 30.3 ps on it.

The register skew got worse, not better: 88.5 ps (A) and 106.3 ps (B) at typical after detailed
route, against the 60 ps budget. Revision A's tree step now feeds the profile row's channels as
revision B's does (its new placement had put tree cells inside the row's band, and one clock net
ran 286 um around the row), and the balance at global route now runs all its rounds and keeps
the best. The balance planned on layer RC fitted to r17's extraction; on r18's trees that fit
followed the extraction no better than the platform's values (A: 5.7 against 5.0 ps of spread
per leaf group), so the next rebuild from global route returns to them. With an insertion near
330 ps, the 5% derates on each side and the spread inside the leaf groups make about 50 ps of the
skew by themselves.

Revision B has not been through its closing stage, views or sign-off run on the new netlist;
its committed views (views/eis_b) and its runs/signoff.csv rows are from r17's old netlist, and
a whole sign-off run of revision B would fail on them until its rebuild is finished.

The table gives, for each revision, the newest figure and the run and netlist it comes from:
"r18" is the new netlist (commit c629e8d on), "r17" the old one.

| Target | Specification | Revision A | Revision B | Run |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | -9.1 ps after the closing stage, one endpoint (u_profile/a_valid into the macro u_ram_s0_m0); r17 on the old netlist +16.6 ps | -29.3 ps at the final stage, before its closing stage (u_profile/corr_swap_q into u_correlator/cur_entry[6]), -52.4 ps on the output scan_out[9]; r17's closing stage on the old netlist -30.3 ps (a_entry) | A: r18 sign-off (slack); B: r18 sign-off (slack) of the final stage |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | passes at SS, TT and FF, worst +1.8 ps | -20.2 ps at FF at the final stage (374 endpoints, into the luma and chroma macros), which the closing stage repairs | A: r18 sign-off (slack); B: r18 sign-off (slack) of the final stage |
| Slew at every pin | at most 320 ps | no pin over, both modes, all corners | 6 pins over at SS at the final stage, up to 346.3 ps (u_profile/_28806_/A1) | A: r18 sign-off (electrical); B: r18 sign-off (electrical) of the final stage |
| Register skew of clk_core, typical, routed | at most 60 ps | 87.8 ps after the closing stage (insertion 295.9 to 383.7 ps, mean 339.8 ps); r17 on the old netlist 78.2 ps | 106.3 ps at the final stage (280.3 to 386.6 ps, mean 327.2 ps); r17 116.9 ps | A: r18 clock report; B: r18 clock report of the final stage |
| Clock-pin slew at typical | at most 60 ps | 31.4 ps | 38.4 ps | r18 clock reports |
| Port registers from the mean clock arrival | at most 5% of the period (42 ps) | 22.0 ps at SS (r17, old netlist; the clocks check has not run on r18's) | clocks check passed in r17 | r17 sign-off (clocks) |
| Macro clocks against the registers, typical | reported | macro mean 0.5 ps before the register mean | macro mean 16.1 ps after the register mean (final stage) | r18 clock reports |
| Throughput, both streams, NoC latency 2,000 cycles | 1 pixel per clock | 1.0000 | same netlist | r18 make bench |
| Correction latency at 4K | at most 40,000 cycles | 31,611 cycles (extrapolated from 136 and 544 entries, the same 2,971 and 7,051 cycles in r18's bench) | same netlist | r17 sign-off (goals); r18 make bench |
| Die area | A 61,350 to 63,800 um2, B 55,050 to 57,000 um2 | 62,429 um2 (304.2 x 205.2 um) | the width of revision A's (304.2 um), as in its pin table | r18 floorplan checks |
| Utilization | A 50%, B 56% | 51.84% after the closing stage, 52.18% with taps and endcaps | 55.98% placed, 58.13% at the final stage (our check fails it: 2 points over), 58.51% with taps and endcaps | r18 floorplan checks |
| Size | about 50,000 instances (locked limit 100,000 cells) | 85,079 cells after the closing stage | 85,960 cells at the final stage | r18 floorplan checks |
| SLVT share | at most 28% of instances | 2.7% | 2.1% | r18 floorplan checks |
| Pin sides and revision B's pins | ISP west, NoC south, encoder east, the rest north; B's west, south and east pins at A's coordinates | all on their sides; the pin table flow/pins_a.csv is written again from this database (the die is 0.65 um narrower) | west, south and east equal to the new table, north in order | r18 floorplan checks |
| Signal routing M1 to M7, M8 and M9 power only | | signals on M2 to M7 | signals on M2 to M7 | r18 floorplan checks (routing layers); r17 sign-off (routing) |
| DRC, LVS, router violations | none | 0 router violations (r18); DRC and LVS passed on r17's old netlist, not run on r18's | 0 router violations (r18); DRC and LVS passed in r17, not run on r18's | r18 routes; r17 sign-off |
| Static IR drop | at most 3% per rail | 1.26% VDD, 1.08% VSS at 161.2 mW (r17, old netlist; not run on r18's) | 1.64% VDD, 1.57% VSS at 162.7 mW (r17, old netlist) | r17 sign-off |
| RTL against the routed netlist (rtl check) | every register proved | passed on r17's old netlist; not run on r18's | passed in r17; not run on r18's | r17 sign-off |
| Revision B against revision A | equal logic, pins kept |  | frozen pin order passes, logic fails on the scan order (tool row, 10,451 changes on the new netlist); every west, south and east pin as in the new pin table, north in order; equiv passed in r17, not run on r18's | r18 sign-off (frozen) and floorplan check of the final stage; r17 sign-off |
| Coverage | 90% of lines and branches | 100% and 100%, three points excluded with reasons | same RTL | r18 make coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | same RTL | r18 make mutants |
| Hand-off views | LEF abstract, Liberty at SS, TT and FF | committed in views/eis_a from r18's closing stage; the views check passed and caught its three faults | committed in views/eis_b from r17 (old netlist), to be rebuilt | A: r18 make views views-fault; B: r17 |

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
  revision B's closing stage needed it in r17 and revision A's in r18.
- Revision B routed with no router violation (r15, r16 with its new tree, r18 on the new
  netlist). The tree step keeps every clock wire out of the profile row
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
  committed in views/eis_a (r18, new netlist) and views/eis_b (r17, from revision B's closing
  stage on r16's database, old netlist, to be rebuilt), compared with the rebuilt ones by
  sign-off, and a hand-off folder with the GDS, netlist, SPEF and mode SDCs.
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

- Register skew of clk_core, against the 60 ps budget at typical, routed, which counts the 5%
  OCV of the whole insertion delay on each side: revision A @A_SKEW@ and revision B 106.3 ps
  after detailed route (r18, new netlist); r17 on the old netlist: 78.2 ps (A, closing stage)
  and 116.9 ps (B). Five attempts on revision A: buffers added and bypassed on the extraction
  (85.1 ps, broke setup, r14), SLVT swaps of late-side clock cells in the closing stage (84.6 ps,
  -7.6 ps of setup, r16, off), the balance at global route (78.2 ps, r17, in the flow), and the
  same balance on layer RC fitted to the extraction (r18: no better correlation on the new trees,
  5.7 against 5.0 ps of spread per leaf group, 88.5 ps routed). What limits it: the global
  route's estimate differs from the extraction per leaf group by 5 to 6.5 ps of standard
  deviation and 27 to 45 ps from end to end, whichever layer RC it uses, and about 50 ps of the
  skew is the derates and the spread inside the groups at an insertion near 330 ps. A balance on
  the extraction in the closing stage, and a tree with less insertion, are what is left. Until
  the skew is met, the skew fault of the sign-off run cannot be judged (both revisions).
- Revision B on the new netlist (r18): routed with no violation, final stage at -50.4 ps on the
  scan output g_stream[0].cache[8][0] to scan_out[9], -29.3 ps between registers
  (u_profile/corr_swap_q into u_correlator/cur_entry[6]) and -23.6 ps of hold into a luma macro,
  skew 106.3 ps; the scan shift simulation passes on its netlist. Its closing stage, views, whole
  sign-off run and runs/signoff.csv row are still to come; the committed views and row are r17's
  (old netlist). The frozen check counts revision B's own scan order as a logic change (a 'tool:'
  row, tried again with signoff 1.6d in r15, r16 and r17; the scan shift simulation stands in).
  The east-pair floorplan was stopped at placement (r13). Its utilization at the final stage is
  58.13%, 0.13 points over our floorplan check's band (56% within 2 points).
- Revision A on the new netlist (r18): setup misses by 9.1 ps at SS on one endpoint after the
  closing stage (u_profile/a_valid into the profile macro u_ram_s0_m0, whose timing view is
  typical only); r17 on the old netlist passed with +16.6 ps. The whole sign-off run, DRC, LVS,
  IR, the rtl check and the runs/signoff.csv row have not been made on the new netlist; the row
  in runs/signoff.csv is r17's.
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
(78.2 ps on revision A and 116.9 ps on revision B in r17), because its clean copy fails the clock report too. Every revision B fault except
reset_never_asserted needs revision B's placed or closing-stage database.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `.ci/run` checks that each
is on the path before it starts.
