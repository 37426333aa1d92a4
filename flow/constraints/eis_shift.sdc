# CLOCKS
# Both clocks shift at 100 MHz from their own pins and stay asynchronous to each other.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every clock gate is open and the synchronized resets are held released.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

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

# CORE PORTS (clk_core)
# The datapath interfaces, chains 0 to 14 and the test controls.
set core_inputs [get_ports {isp_tvalid isp_tdest isp_tuser isp_tlast isp_tdata[*] noc_arready noc_rvalid
  noc_rlast noc_rdata[*] noc_rresp[*] enc_tready test_mode scan_en scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {isp_tready noc_arvalid noc_araddr[*] noc_arlen[*] noc_rready enc_tvalid
  enc_tdest enc_tuser enc_tlast enc_tdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING PORTS (clk_ring)
# The register ring, the interrupt and chain 15.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] irq scan_out[15]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESETS
# rst_core_n and rst_ring_n still reach the reset synchronizers, which are not scanned. Only the wire to the synchronizer is bounded, to one core period of the functional mode.
set_max_delay 842 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Asynchronous reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLOCK CROSSINGS
# The handshakes in eis_config_cdc keep their functional bound, so one placement serves both modes.
set_max_delay 842 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring crossings are bounded like the commit.
set_max_delay 842 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
