# Registers of the plan (flow/scripts/clock_leaf_plan.tcl) moved from their branch net to a leaf
# net, a buffer put half way along each long wire of the plan, and only the touched nets routed
# again (flow/scripts/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(EIS_SCRIPTS)/eco_route.tcl
load_design $::env(EIS_ECO_DB) $::env(EIS_ECO_SDC)
set block [ord::get_db_block]

set channel [open $::env(EIS_LEAF_PLAN)]
set plan [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $::env(EIS_LEAF_WIRES)]
set wires [split [string trim [read $channel]] "\n"]
close $channel
if {$plan eq {} && $wires eq {}} { error "the clock leaf plan and the long wire list are both empty" }

lassign [eis::snapshot $block] cells_before nets_before
remove_fillers
global_route -start_incremental

# MOVES
foreach line $plan {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "the clock leaf plan names no instance $name" }
  set clock [$inst findITerm CLK]
  if {[[$clock getNet] getName] ne $from} { error "$name is not clocked from $from" }
  set leaf [$block findNet $to]
  if {$leaf eq "NULL"} { error "the clock leaf plan names no net $to" }
  $clock disconnect
  $clock connect $leaf
}
puts "clock leaf: [llength $plan] registers moved to a leaf net"

# LONG WIRES
# The new buffer is the driver's own cell, set half way between the driver and the pin's cell and
# legalized with every other cell locked (flow/scripts/eco_route.tcl).
set count 0
foreach line $wires {
  lassign $line name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "the long wire list names no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq ""} { error "the net of $name/$pin has no driving cell" }
  incr count
  set buffer [odb::dbInst_create $block [$driver getMaster] eco_wire_buffer_$count]
  set half [odb::dbNet_create $block eco_wire_net_$count]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $half
  $iterm connect $half
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] load_x load_y
  $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "long wire: %s/%s, %s (%s) at %.1f %.1f um between %s and it" $name $pin [$buffer getName] \
    [[$driver getMaster] getName] {*}[lmap value [$buffer getLocation] { expr {$value / 1000.0} }] [$driver getName]]
}
if {$count > 0} { eis::legalize $block $cells_before }

# ROUTE
lassign [eis::reroute $block $cells_before $nets_before $::env(REPORTS_DIR) leaf] changed rerouted attempts
puts "clock leaf: changed instances $changed, rerouted nets $rerouted, detailed route attempts $attempts"
