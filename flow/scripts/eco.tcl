namespace eval eis {}

# Timing ECO on the routed database: repair with extracted parasitics, reroute only the nets whose
# cells were added, moved or resized, and write the result as 6_1_fill.odb of this flow variant.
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
# buffer_ports leaves out inputs under case analysis, so both ports reached their loads
# unbuffered, and scan_en drove 10,569 scan flops straight from the pin. Each gets a buffer beside
# its pin, and repair_design builds the enable's tree with the case analysis lifted.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$core yMax]) / $dbu - 2.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# SCAN PORTS
# The chains are stitched after placement, so some scan pins reach a flop with no buffer between.
# Each such pin gets a buffer of its own beside it: an input buffer takes over all loads, and an
# output buffer drives the pin alone.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc eis::buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  if {$output} {
    set driver [lindex [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[llength $iterms] == 1 && [eis::buffer [$driver getInst]]} continue
  } else {
    set unbuffered [lmap iterm $iterms { expr {[eis::buffer [$iterm getInst]] ? [continue] : $iterm} }]
    if {$unbuffered eq {}} continue
  }
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer ${label}_port_buffer]
  set inner [odb::dbNet_create $block ${label}_port_net]
  if {$output} {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm $iterms { $iterm disconnect; $iterm connect $inner }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $summary "port buffer for $name"
}

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
eis::timing_line $summary "ports buffered"

set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(EIS_ECO_HOLD_MARGIN) -setup_margin 0 \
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
# The nets of added, moved and resized cells are rerouted, and so are the nets of every cell
# within 0.3 um of one (the same row or the next).
set bin [expr {5 * $dbu}]
set margin [expr {$dbu * 3 / 10}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y $inst
    }
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
}
set touched {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  dict set touched [$inst getName] $inst
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach other [dict get $bins $x,$y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        dict set touched [$other getName] $other
      }
    }
  }
}
set nets {}
foreach inst [dict values $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
set changed [llength $changed]
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $summary "changed instances: $changed, with neighbours [dict size $touched], rerouted nets: [dict size $nets]"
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
