# The plan of flow/scripts/port_buffers_plan.tcl: each register joins the output net of its first
# port buffer, the later buffers and their nets are removed, and only the touched nets are routed
# again (flow/scripts/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(EIS_SCRIPTS)/eco_route.tcl
load_design $::env(EIS_ECO_DB) $::env(EIS_ECO_SDC)
set block [ord::get_db_block]

set channel [open $::env(EIS_PORTS_PLAN)]
set plan [split [string trim [read $channel]] "\n"]
close $channel
if {$plan eq {}} { error "the port buffer plan is empty" }

lassign [eis::snapshot $block] cells_before nets_before
remove_fillers
global_route -start_incremental

set removed 0
foreach line $plan {
  lassign $line name join going
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "the port buffer plan names no instance $name" }
  set net [$block findNet $join]
  if {$net eq "NULL"} { error "the port buffer plan names no net $join" }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $net
  foreach cell_name $going {
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL" || ![string match clkbuf_port_eco_* $cell_name]} { error "$cell_name is no port buffer" }
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      set wire [$output getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "port buffers: [llength $plan] registers moved to their first port buffer, $removed buffers removed"

# ROUTE
lassign [eis::reroute $block $cells_before $nets_before $::env(REPORTS_DIR) ports] changed rerouted attempts
puts "port buffers: changed instances $changed, rerouted nets $rerouted, detailed route attempts $attempts"
