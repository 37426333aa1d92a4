# The flow reads the functional constraints with the test controls free. Under case analysis,
# buffer_ports and repair_design leave scan_en and test_mode unbuffered and hold repair skips the
# enable's paths, so both ports are timed here as core inputs instead. Sign-off holds them in
# each mode by case analysis.
source $::env(EIS_FLOW_DIR)/constraints/eis_func.sdc
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# TEST CONTROLS (clk_core)
set_input_delay {*}$core_clock -max 0 $test_controls
set_input_delay {*}$core_clock -min 0 $test_controls
