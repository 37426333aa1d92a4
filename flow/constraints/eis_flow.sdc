# The flow reads the functional constraints with the test controls free. Under case analysis,
# buffer_ports and repair_design leave scan_en and test_mode unbuffered and hold repair skips the
# enable's paths, so both ports are timed here as inputs instead. Sign-off holds them in each mode
# by case analysis.
source $::env(EIS_FLOW_DIR)/constraints/eis_func.sdc
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# TEST CONTROLS
# Each domain times them against its own clock. Against clk_core alone, the crossing bound held
# their paths into the ring domain to one core period (-40 ps at global route in r08), although
# they are static in functional mode and switch at the shift rate in test.
set_input_delay {*}$core_clock -max 0 $test_controls
set_input_delay {*}$core_clock -min 0 $test_controls
set_input_delay {*}$ring_clock -max 0 -add_delay $test_controls
set_input_delay {*}$ring_clock -min 0 -add_delay $test_controls
# Launched on one clock and captured on the other, a test control crosses no data.
set_false_path -from [get_clocks clk_core] -through $test_controls -to [get_clocks clk_ring]
set_false_path -from [get_clocks clk_ring] -through $test_controls -to [get_clocks clk_core]
