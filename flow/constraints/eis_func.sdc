# CLOCKS
create_clock -name clk_core -period 842 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the test overrides (clock gates open, resets masked) are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT REFERENCES
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# ISP TAP (clk_core)
set isp_inputs [get_ports {isp_tvalid isp_tdest isp_tuser isp_tlast isp_tdata[*]}]
set_input_delay {*}$core_clock -max 300 $isp_inputs
set_input_delay {*}$core_clock -min 0 $isp_inputs
set_output_delay {*}$core_clock -max 300 [get_ports isp_tready]
set_output_delay {*}$core_clock -min 0 [get_ports isp_tready]

# NOC READ MANAGER (clk_core)
set noc_inputs [get_ports {noc_arready noc_rvalid noc_rlast noc_rdata[*] noc_rresp[*]}]
set noc_outputs [get_ports {noc_arvalid noc_araddr[*] noc_arlen[*] noc_rready}]
set_input_delay {*}$core_clock -max 420 $noc_inputs
set_input_delay {*}$core_clock -min 0 $noc_inputs
set_output_delay {*}$core_clock -max 420 $noc_outputs
set_output_delay {*}$core_clock -min 0 $noc_outputs

# ENCODER (clk_core)
set enc_outputs [get_ports {enc_tvalid enc_tdest enc_tuser enc_tlast enc_tdata[*]}]
set_input_delay {*}$core_clock -max 380 [get_ports enc_tready]
set_input_delay {*}$core_clock -min 0 [get_ports enc_tready]
set_output_delay {*}$core_clock -max 380 $enc_outputs
set_output_delay {*}$core_clock -min 0 $enc_outputs

# REGISTER RING AND INTERRUPT (clk_ring)
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] irq}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN PORTS
# The chains are idle in functional mode, but the first and last flop of each chain still time
# against the pins, so every scan pin gets half a core period. Chain 15 is clocked by clk_ring.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_input_delay {*}$core_clock -max 421 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 421 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 421 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 421 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_core_n and rst_ring_n are asserted asynchronously and released through eis_reset_sync. Only the wire to the synchronizer is bounded, to one core period.
set_max_delay 842 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLOCK CROSSINGS
# Ring to core crossings are the commit handshake and its held registers in eis_config_cdc. The held data is stable for at least two core cycles before the synchronized request samples it, so one core period bounds the data against the request.
set_max_delay 842 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring crossings are the snapshot handshake and the resend request in eis_config_cdc, bounded like the commit.
set_max_delay 842 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
