# Registers of the plan (flow/scripts/clock_leaf_plan.tcl) moved from their branch net to a leaf
# net, and only the two nets of each routed again (flow/scripts/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(EIS_SCRIPTS)/eco_route.tcl
load_design $::env(EIS_ECO_DB) $::env(EIS_ECO_SDC)
set block [ord::get_db_block]

set channel [open $::env(EIS_LEAF_PLAN)]
set plan [split [string trim [read $channel]] "\n"]
close $channel
if {$plan eq {}} { error "the clock leaf plan is empty" }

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

# ROUTE
lassign [eis::reroute $block $cells_before $nets_before $::env(REPORTS_DIR) leaf] changed rerouted attempts
puts "clock leaf: changed instances $changed, rerouted nets $rerouted, detailed route attempts $attempts"
