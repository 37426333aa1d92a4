namespace eval eis {}

# Timing ECO on the routed database: repair with extracted parasitics, reroute, and write the result
# as 6_1_fill.odb of this flow variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EIS_ECO_DB) $::env(EIS_ECO_SDC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set summary [open $reports/eco_summary.rpt w]

proc eis::timing_line {channel label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-14s %-4s setup wns %8.1f ps  tns %10.1f ps  hold wns %7.1f ps  tns %8.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  flush $channel
}

# CONSTRAINTS AND PARASITICS
# The final stage's extraction is read for both corners. extract_parasitics is not run here,
# because it drops the router's patches from the database that this step writes.
set ::clock_tree_built 1
source $::env(EIS_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EIS_ECO_SPEF)
}
eis::timing_line $summary "routed"
report_checks -path_delay max -group_path_count 5 -corner slow > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/eco_before_hold.rpt

# REPAIR
# The cell and place of every instance are noted first, so that the nets of added, moved and
# resized cells can be found afterwards. Pin swaps, gate cloning and buffer removal change nets
# of cells that stay as they are, so they are left out.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# SCAN ENABLE AND TEST MODE
# A database placed under the functional constraints alone has both ports unbuffered, since
# buffer_ports leaves out inputs under case analysis. Such a port gets a buffer beside its pin, and
# repair_design below builds the enable's tree.
source $::env(EIS_SCRIPTS)/scan_ports.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[eis::buffer_cell [$iterm getInst]] ? [continue] : $iterm} }]
  if {$loads eq {}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$core yMax]) / $dbu - 2.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  puts $summary "port buffer for $port"
}

# SCAN PORTS
foreach name [eis::buffer_scan_ports $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]] {
  puts $summary "port buffer for $name"
}

repair_design -verbose
eis::timing_line $summary "ports buffered"

set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
# Hold repair keeps the setup margin. In r07 a delay cell that it put on the enc_tready input
# missed setup by 79 ps after the reroute, while its own estimate gave +6.1 ps at worst.
repair_timing -hold -hold_margin $::env(EIS_ECO_HOLD_MARGIN) -setup_margin $::env(EIS_ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin $::env(EIS_ECO_SETUP_MARGIN) -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
# Unchanged cells are locked while the new and resized ones are legalized, so that no routed
# cell moves. New cells keep a site free on each side: twice the same flop pin was left with no
# access point next to a new cell (DRT-1231).
set_placement_padding -global -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
eis::timing_line $summary "repaired"

# REROUTE
# Every signal net is routed again from the incremental global route's guides. Rerouting only
# the nets of changed cells and their neighbours stopped detailed routing three times on pins of
# unchanged flops with no access point (DRT-1231).
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
puts $summary "changed instances: $changed, rerouted nets: $rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
# Timing after the change comes from the final report of this variant, which extracts again.
close $summary
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [read [set channel [open $reports/eco_summary.rpt]]][close $channel]
