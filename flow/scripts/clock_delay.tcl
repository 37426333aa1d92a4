# Delay buffers of the plan (flow/scripts/clock_delay_plan.py) on the trimmed, routed database:
# one in front of each planned branch, and one between a leaf driver and the early registers that
# the plan splits off its net. Only the new buffers are legalized, and only the nets whose pins
# changed are routed again (flow/scripts/eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(EIS_SCRIPTS)/eco_route.tcl
load_design $::env(EIS_ECO_DB) $::env(EIS_ECO_SDC)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(EIS_DELAY_CELL)]
if {$master eq "NULL"} { error "no cell $::env(EIS_DELAY_CELL)" }

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "the clock delay plan names no instance $name" }
  return $inst
}

set channel [open $::env(EIS_DELAY_PLAN)]
set plan [split [string trim [read $channel]] "\n"]
close $channel

lassign [eis::snapshot $block] cells_before nets_before
remove_fillers
global_route -start_incremental

# BUFFERS
set count 0
foreach line $plan {
  set words [split $line " "]
  lassign $words kind name
  set inst [find_inst $block $name]
  set buffer [odb::dbInst_create $block $master clkbuf_delay_$count]
  set net [odb::dbNet_create $block clknet_delay_$count]
  $net setSigType CLOCK
  incr count
  if {$kind eq "branch"} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq ""} { error "$name has no clock input" }
    set feed [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $feed
    $input connect $net
  } elseif {$kind eq "split"} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    [$buffer findITerm A] connect [$output getNet]
    foreach register [lrange $words 2 end] {
      set clock [[find_inst $block $register] findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
  } else {
    error "the clock delay plan has a line of unknown kind: $line"
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}
puts "clock delay: $count $::env(EIS_DELAY_CELL) inserted"
if {$count == 0} { error "the clock delay plan is empty" }

# LEGALIZATION AND ROUTE
eis::legalize $block $cells_before
lassign [eis::reroute $block $cells_before $nets_before $::env(REPORTS_DIR) delay] changed rerouted attempts
puts "clock delay: changed instances $changed, rerouted nets $rerouted, detailed route attempts $attempts"
