include = ["signoff/eis_b.limits.toml", "signoff/eis_common.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

# Revision B is built from revision A's synthesized netlist, so equiv compares with that.
[files]
synth = "build/eis_a/results/asap7/kaituna_eis/base/1_2_yosys.v"
odb = "build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb"
gds = "build/eis_b/results/asap7/kaituna_eis/trim/6_final.gds"

# Note that the scan chains are stitched by location in each outline, so every flop whose scan
# input comes from another flop than in revision A counts as a logic change here.
[frozen]
start = "build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb"
keep = ["logic", "pin_order"]

# The committed views of revision B (views/eis_b, written by flow/scripts/views.tcl) against the
# ones that make views builds.
[[rebuilt]]
committed = "views/eis_b/kaituna_eis.lef"
built = "build/eis_b/handoff/kaituna_eis.lef"

[[rebuilt]]
committed = "views/eis_b/kaituna_eis_*.lib"
built = "build/eis_b/handoff/kaituna_eis_*.lib"

# FAULTS
# The pin table is compared with the placed database, as make check-floorplan does, so that
# it is judged before revision B is routed. The check also reads the floorplan stage's database,
# which holds the netlist that its utilization counts.
[[fault]]
name = "pin_table_moved"
patch = "tests/faults/pin_table_moved.patch"
command = "EIS_CHECK_DB=build/eis_b/results/asap7/kaituna_eis/base/3_place.odb EIS_CHECK_SETTINGS=flow/eis_b.mk EIS_CHECK_CHAINS=build/eis_b/results/asap7/kaituna_eis/base/scan_chains.txt EIS_CHECK_REFERENCE_PINS=flow/pins_a.csv openroad -threads 4 -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "pins out of place: isp_tdata[0] at"
needs = ["build/eis_b/results/asap7/kaituna_eis/base/3_place.odb", "build/eis_b/results/asap7/kaituna_eis/base/2_floorplan.odb"]

[[fault]]
name = "clock_leaf_delayed"
build = "EIS_FAULT_BUILD=build/eis_b openroad -threads 4 -no_init -no_splash -exit tests/faults/delay_clock_leaf.tcl"
command = "EIS_CLOCK_CORNER=typical EIS_CLOCK_DB=build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb EIS_CLOCK_SPEF=build/eis_b/results/asap7/kaituna_eis/trim/6_final.spef openroad -threads 4 -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL typical clk_core register skew"
needs = ["build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb", "build/eis_b/results/asap7/kaituna_eis/trim/6_final.spef"]

[[fault]]
name = "scan_flop_skipped"
build = "EIS_FAULT_BUILD=build/eis_b openroad -threads 4 -no_init -no_splash -exit tests/faults/skip_scan_flop.tcl"
command = "scripts/scan_shift.sh build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb build/eis_b/results/asap7/kaituna_eis/base/scan_chains.txt"
says = "SCAN-SHIFT FAIL chain 9:"
needs = ["build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb"]

[[fault]]
name = "reset_never_asserted"
patch = "tests/faults/reset_never_asserted.patch"
command = "scripts/reset_x.sh rtl"
says = "RESET-X FAIL"

[[fault]]
name = "views_lef_pin"
build = "tests/faults/damage_views.sh lef_pin build/eis_b"
command = "EIS_VIEWS_DB=build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb EIS_VIEWS_DIR=build/eis_b/results/asap7/kaituna_eis/trim openroad -threads 4 -no_init -no_splash -exit scripts/check_views.tcl"
says = "FAIL lef_pins"
needs = ["build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb"]

[[fault]]
name = "views_lib_pin"
build = "tests/faults/damage_views.sh lib_pin build/eis_b"
command = "EIS_VIEWS_DB=build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb EIS_VIEWS_DIR=build/eis_b/results/asap7/kaituna_eis/trim openroad -threads 4 -no_init -no_splash -exit scripts/check_views.tcl"
says = "FAIL lib_pins_TT"
needs = ["build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb"]

[[fault]]
name = "views_fast_corner"
build = "tests/faults/damage_views.sh fast_corner build/eis_b"
command = "EIS_VIEWS_DB=build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb EIS_VIEWS_DIR=build/eis_b/results/asap7/kaituna_eis/trim openroad -threads 4 -no_init -no_splash -exit scripts/check_views.tcl"
says = "FAIL corner_order"
needs = ["build/eis_b/results/asap7/kaituna_eis/trim/6_final.odb"]
