include = ["signoff/eis_a.limits.toml", "signoff/eis_common.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/eis_a/results/asap7/kaituna_eis/base/1_2_yosys.v"
odb = "build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb"
gds = "build/eis_a/results/asap7/kaituna_eis/trim/6_final.gds"

# HAND-OFF VIEWS
# The committed abstract and timing models, written by flow/scripts/views.tcl, must equal the ones
# that make views has just written into the hand-off folder.
[[rebuilt]]
committed = "views/eis_a/kaituna_eis.lef"
built = "build/eis_a/handoff/kaituna_eis.lef"

[[rebuilt]]
committed = "views/eis_a/kaituna_eis_*.lib"
built = "build/eis_a/handoff/kaituna_eis_*.lib"

# FAULTS
[[fault]]
name = "pin_table_moved"
patch = "tests/faults/pin_table_moved.patch"
command = "EIS_PIN_DB=build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb EIS_PIN_TABLE=build/eis_a/pins_a.csv openroad -threads 4 -no_init -no_splash -exit scripts/pin_table.tcl && diff flow/pins_a.csv build/eis_a/pins_a.csv"
says = "< isp_tdata[0],west,M4"
needs = ["build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb"]

[[fault]]
name = "clock_leaf_delayed"
build = "EIS_FAULT_BUILD=build/eis_a openroad -threads 4 -no_init -no_splash -exit tests/faults/delay_clock_leaf.tcl"
command = "EIS_CLOCK_CORNER=typical EIS_CLOCK_DB=build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb EIS_CLOCK_SPEF=build/eis_a/results/asap7/kaituna_eis/trim/6_final.spef openroad -threads 4 -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL typical clk_core register skew"
needs = ["build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb", "build/eis_a/results/asap7/kaituna_eis/trim/6_final.spef"]

[[fault]]
name = "scan_flop_skipped"
build = "EIS_FAULT_BUILD=build/eis_a openroad -threads 4 -no_init -no_splash -exit tests/faults/skip_scan_flop.tcl"
command = "scripts/scan_shift.sh build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb build/eis_a/results/asap7/kaituna_eis/base/scan_chains.txt"
says = "SCAN-SHIFT FAIL chain 9:"
needs = ["build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb"]

[[fault]]
name = "reset_never_asserted"
patch = "tests/faults/reset_never_asserted.patch"
command = "scripts/reset_x.sh rtl"
says = "RESET-X FAIL"

[[fault]]
name = "views_lef_pin"
build = "tests/faults/damage_views.sh lef_pin build/eis_a"
command = "EIS_VIEWS_DB=build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb EIS_VIEWS_DIR=build/eis_a/results/asap7/kaituna_eis/trim openroad -threads 4 -no_init -no_splash -exit scripts/check_views.tcl"
says = "FAIL lef_pins"
needs = ["build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb"]

[[fault]]
name = "views_lib_pin"
build = "tests/faults/damage_views.sh lib_pin build/eis_a"
command = "EIS_VIEWS_DB=build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb EIS_VIEWS_DIR=build/eis_a/results/asap7/kaituna_eis/trim openroad -threads 4 -no_init -no_splash -exit scripts/check_views.tcl"
says = "FAIL lib_pins_TT"
needs = ["build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb"]

[[fault]]
name = "views_fast_corner"
build = "tests/faults/damage_views.sh fast_corner build/eis_a"
command = "EIS_VIEWS_DB=build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb EIS_VIEWS_DIR=build/eis_a/results/asap7/kaituna_eis/trim openroad -threads 4 -no_init -no_splash -exit scripts/check_views.tcl"
says = "FAIL corner_order"
needs = ["build/eis_a/results/asap7/kaituna_eis/trim/6_final.odb"]
