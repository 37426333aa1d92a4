namespace eval eis {}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set summary [open $reports/4_cts_summary.rpt w]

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

proc eis::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Buffers and inverters of the tree, dummy loads included
proc eis::tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc eis::input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc eis::center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS
# Each macro gets a clock buffer of its own beside its clock pin, driven from the same net as the
# nearest leaf buffer of the register tree, so that the macro is clocked with the registers around
# it. Joined straight to a leaf net 100 um away, the pin's slew was three times the limit. The pins
# were taken off in PRE_CTS_TCL.
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
foreach {name clock_net} $::eis_sram_clocks {
  set leaves {}
  set pending [list [$block findNet $clock_net]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![eis::tree_cell $inst]} continue
      set out [eis::output_net $inst]
      if {$out eq "NULL"} continue
      set tree_sinks 0
      set other_sinks 0
      foreach load [$out getITerms] {
        if {![$load isInputSignal]} continue
        if {[eis::tree_cell [$load getInst]]} { incr tree_sinks } else { incr other_sinks }
      }
      if {$other_sinks > 0 && [string match BUF* [[$inst getMaster] getName]]} { lappend leaves $inst }
      if {$tree_sinks > 0} { lappend pending $out }
    }
  }
  if {$leaves eq {}} { error "no leaf buffer of $clock_net for $name" }
  set iterm [[$block findInst $name] findITerm clk]
  lassign [eis::center [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [eis::center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_net [eis::input_net $best]
  set buffer [odb::dbInst_create $block $clock_master clkbuf_sram_$sram_index]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set macro_box [[$block findInst $name] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - [[$buffer getMaster] getWidth] - 2 * [$block getDbUnitsPerMicron]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 2 * [$block getDbUnitsPerMicron]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_index
  puts $summary [format "sram clock  %-36s from %-28s beside %-24s %6.1f um away" $name [$leaf_net getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# CONSTRAINTS WITH THE TREE
# SDC_FILE is no longer set at this step, so the path comes under its own name.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(EIS_SDC_FILE)
estimate_parasitics -placement
eis::timing_line $summary "after tree"

# PORT REGISTERS
source $::env(EIS_SCRIPTS)/cts_port_registers.tcl
eis::balance_port_registers $block clk_core {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode} \
  $::env(EIS_PORT_REGISTER_TOLERANCE) $summary
eis::timing_line $summary "ports balanced"

# CLOCK PIN SLEW
# A register far from its leaf buffer sees a slow edge: 91 ps at typical against 60 ps on one flop
# of revision B's r08 tree. Each register clock pin over 55 ps at the slow corner gets a buffer of
# its own beside it.
set slow_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 55} continue
  set iterm [sta::sta_to_db_pin $pin]
  set feed [$iterm getNet]
  set buffer [odb::dbInst_create $block $clock_master clkbuf_pin_$slow_pins]
  set net [odb::dbNet_create $block clknet_pin_$slow_pins]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr slow_pins
}
estimate_parasitics -placement
puts $summary "clock pins given a buffer of their own for slew: $slow_pins"

# TIMING REPAIR
# The last-gasp passes are skipped, as in placement.
repair_timing_helper -setup -skip_last_gasp
eis::timing_line $summary "after setup"

# The platform bars the HB delay cells with every other *xp* cell. The first tree took 12,963
# BUFx2 hold buffers, so the delay cells are allowed for this repair alone.
set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
eis::timing_line $summary "after hold"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
eis::timing_line $summary "placed"

# HOLD BUFFERS
# Each new buffer is counted against the pin that its chain ends on: a macro input, a standard
# cell input (register or logic) or an output port.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} { lappend hold_buffers $inst }
}
set chain_ends {}
foreach inst $hold_buffers {
  set ends {}
  set pending [list $inst]
  while {$pending ne {}} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [eis::output_net $current]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set sink_inst [$sink getInst]
      if {![dict exists $before_hold [$sink_inst getName]]} {
        lappend pending $sink_inst
      } elseif {[[$sink_inst getMaster] isBlock]} {
        lappend ends macro [$sink_inst getName]
      } else {
        lappend ends cell [$sink_inst getName]
      }
    }
    if {[$net getBTerms] ne {}} { lappend ends port [[lindex [$net getBTerms] 0] getName] }
  }
  dict lappend chain_ends [lindex $ends 0] [lindex $ends 1]
}
puts $summary "hold buffers: [llength $hold_buffers]"
foreach kind {macro cell port} {
  set targets [expr {[dict exists $chain_ends $kind] ? [dict get $chain_ends $kind] : {}}]
  puts $summary [format "  at %-8s inputs: %6d buffers" $kind [llength $targets]]
}
if {[dict exists $chain_ends macro]} {
  set per_macro {}
  foreach name [dict get $chain_ends macro] { dict incr per_macro $name }
  foreach name [lsort [dict keys $per_macro]] {
    puts $summary [format "    %-36s %5d" $name [dict get $per_macro $name]]
  }
}
set masters {}
foreach inst $hold_buffers { dict incr masters [[$inst getMaster] getName] }
dict for {master count} $masters { puts $summary [format "  %-24s %6d" $master $count] }

# SIZE
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
      || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match clkbuf_* [$inst getName]]} { incr clock_buffers }
}
puts $summary "standard cells (no taps): $cells, clock buffers: $clock_buffers, instances: [llength [$block getInsts]]"
close $summary
report_design_area
puts [read [set channel [open $reports/4_cts_summary.rpt]]][close $channel]
