namespace eval eis {}

# CLOCK BALANCE AT GLOBAL ROUTE (EIS_GRT_BALANCE = 1)
# The tree step balances the tree on placement parasitics, which read the clock wires 25 to 35 ps
# low against the global route, and the register skew after routing followed the global route
# within about 5 ps (r16: revision A 113.6 ps at global route, 112.8 ps extracted). So the tree is
# balanced here, on the global route's parasitics at the typical corner, before the global route's
# timing repair: each round writes the database, a session of its own with the typical corner
# alone plans delay buffers and SLVT swaps (flow/scripts/grt_balance_plan.tcl), and this session
# makes them, legalizes the new buffers and routes their nets. The stock repair then runs on the
# balanced tree, as it would with SKIP_INCREMENTAL_REPAIR = 0, which the revision sets to 1 so
# that it does not run before the balance.
set ::eis::bal_block [ord::get_db_block]
set ::eis::bal_summary $::env(REPORTS_DIR)/5_grt_balance.rpt
set ::eis::bal_master $::env(EIS_GRT_BALANCE_BUFFER)
file delete -force $::eis::bal_summary
set ::eis::bal_added 0

proc eis::bal_insert {inst_name pin_name count} {
  set block $::eis::bal_block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "clock balance: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  set feed [$iterm getNet]
  set master [[ord::get_db] findMaster $::eis::bal_master]
  if {$master eq "NULL"} { error "clock balance: no master $::eis::bal_master" }
  lassign [$inst getLocation] x y
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::eis::bal_added]
    set buffer [odb::dbInst_create $block $master clkbal_buf_$index]
    set net [odb::dbNet_create $block clkbal_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $iterm connect $feed
}

proc eis::bal_remove {inst_name} {
  set inst [$::eis::bal_block findInst $inst_name]
  if {$inst eq "NULL"} { error "clock balance: no instance $inst_name" }
  set feed [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc eis::bal_plan {round} {
  set db $::env(RESULTS_DIR)/5_1_grt_balance.odb
  set plan $::env(RESULTS_DIR)/5_1_grt_balance_$round.plan
  write_db $db
  exec env EIS_BAL_DB=$db EIS_BAL_SDC=$::env(EIS_FUNC_SDC_FILE) EIS_BAL_ROUND=$round EIS_BAL_PLAN=$plan \
    EIS_BAL_SUMMARY=$::eis::bal_summary \
    openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit $::env(EIS_SCRIPTS)/grt_balance_plan.tcl \
    >@ stdout 2>@ stderr
  set channel [open $plan]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

# BEST ROUND
# The rounds' skew does not fall steadily: legalizing and routing the new buffers moves the other
# groups too (revision A in r17: 64.3 ps after round 3, 69.8 ps after round 5; in r18 a round
# that made the skew worse was followed by better ones). So every round runs, each round's edits
# are kept for an undo, and at the end the rounds after the best measured state are taken back,
# last first: their buffers removed and their cells swapped back. A round that removed buffers
# cannot be taken back, so the undo stops there.
proc eis::bal_undo {undo} {
  foreach edit [lreverse $undo] {
    switch [lindex $edit 0] {
      unbuffer { eis::bal_remove [lindex $edit 1] }
      unswap {
        set inst [$::eis::bal_block findInst [lindex $edit 1]]
        $inst swapMaster [[ord::get_db] findMaster [lindex $edit 2]]
      }
    }
  }
}

set skews {}
set undos {}
for {set round 0} {1} {incr round} {
  set edits [eis::bal_plan $round]
  set first [lindex $edits 0]
  if {[lindex $first 0] ne "skew"} { error "clock balance: plan of round $round has no skew line" }
  set edits [lrange $edits 1 end]
  lappend skews [lindex $first 1]
  if {$round == $::env(EIS_GRT_BALANCE_ROUNDS) || [llength $edits] == 0} break
  global_route -start_incremental
  set swaps 0
  set points 0
  set removed 0
  set undo {}
  foreach edit $edits {
    switch [lindex $edit 0] {
      swap {
        set inst [$::eis::bal_block findInst [lindex $edit 1]]
        if {$inst eq "NULL"} { error "clock balance: no instance [lindex $edit 1]" }
        lappend undo [list unswap [lindex $edit 1] [[$inst getMaster] getName]]
        $inst swapMaster [[ord::get_db] findMaster [lindex $edit 2]]
        incr swaps
      }
      delay {
        set first_index [expr {$::eis::bal_added + 1}]
        eis::bal_insert {*}[lrange $edit 1 3]
        for {set index $first_index} {$index <= $::eis::bal_added} {incr index} {
          lappend undo [list unbuffer clkbal_buf_$index]
        }
        incr points
      }
      remove {
        eis::bal_remove [lindex $edit 1]
        incr removed
      }
      default { error "clock balance: unknown edit $edit" }
    }
  }
  lappend undos [expr {$removed ? "kept" : $undo}]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_balance_$round.rpt
  puts "clock balance round $round: $points delay points, $removed removed, $swaps swaps, $::eis::bal_added buffers added in all"
}
# skews(r) is the skew after rounds 0 to r-1; undos(r) the undo of round r's edits.
set best 0
for {set r 1} {$r < [llength $skews]} {incr r} {
  if {[lindex $skews $r] < [lindex $skews $best]} { set best $r }
}
set back [llength $undos]
while {$back > $best && [lindex $undos [expr {$back - 1}]] ne "kept"} { incr back -1 }
if {$back < [llength $undos]} {
  global_route -start_incremental
  for {set r [expr {[llength $undos] - 1}]} {$r >= $back} {incr r -1} { eis::bal_undo [lindex $undos $r] }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_balance_undo.rpt
  set channel [open $::eis::bal_summary a]
  puts $channel [format "rounds %d to %d taken back: %.1f ps was measured before round %d, %.1f ps at the end" \
    $back [expr {[llength $undos] - 1}] [lindex $skews $back] $back [lindex $skews end]]
  close $channel
}
file delete -force $::env(RESULTS_DIR)/5_1_grt_balance.odb
puts [read [set channel [open $::eis::bal_summary]]][close $channel]

# REPAIR
# The stock step's repair, on the balanced tree. After the balance's edits, repair_design stopped
# with EST-0104 (inconsistent parasitics state) when only the global route's parasitics were
# estimated again, and a timing update in that state aborted in a scratch session (r17); an
# estimate from placement first clears the state.
if {$::env(EIS_GRT_BALANCE_REPAIR)} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  estimate_parasitics -global_routing
}
