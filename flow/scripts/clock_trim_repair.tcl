namespace eval eis_trim {
  variable root [file normalize [file join [file dirname [info script]] ../..]]
}

# LIBRARIES AND LAYOUT
# The slow and fast corners together, since only slack is read here. The trim's skew is judged at
# the typical corner in a session of its own.
source $eis_trim::root/flow/scripts/clock_trim_vt.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} { eis_trim::read_libraries $tag $corner }
read_db $::env(EIS_TRIM_DB)
eis_trim::read_layouts
set block [ord::get_db_block]
set db [ord::get_db]
source $eis_trim::root/flow/scripts/set_rc.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(EIS_TRIM_SPEF) }
set ::clock_tree_built 1
read_sdc $eis_trim::root/flow/constraints/eis_func.sdc
set_case_analysis 0 [get_ports scan_en]

# TRIM SWAPS
set swaps {}
set channel [open $::env(EIS_TRIM_SWAPS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} { error "trim swap does not apply: $line" }
  $inst swapMaster [$db findMaster $to]
  lappend swaps $line
}
close $channel

proc eis_trim::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc eis_trim::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK clk} && [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# Clock cells above a register or macro, nearest first
proc eis_trim::clock_path {inst} {
  set cells {}
  set input [eis_trim::clock_input $inst]
  while {$input ne "" && [$input getNet] ne "NULL"} {
    set cell [eis_trim::driver [$input getNet]]
    if {$cell eq ""} break
    lappend cells $cell
    set input [eis_trim::clock_input $cell]
  }
  return $cells
}

# Registers below each clock cell
set below {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  foreach cell [eis_trim::clock_path [[sta::sta_to_db_pin $pin] getInst]] { dict incr below [$cell getName] }
}

# Cells above the registers that set the earliest arrival. Pulling them in would raise the skew
# that the trim reached (r21: a left_gclk leaf taken for a 1.4 ps hold miss raised revision A's
# from 58.9 to 60.7 ps).
set holding {}
set channel [open $::env(EIS_TRIM_EARLY)]
foreach name [split [read $channel] "\n"] {
  if {$name eq ""} continue
  set register [$block findInst $name]
  if {$register eq "NULL"} { error "no register $name" }
  foreach cell [eis_trim::clock_path $register] {
    dict set holding [$cell getName] 1
  }
}
close $channel

proc eis_trim::instance {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  expr {$db_pin eq "NULL" ? "" : [$db_pin getInst]}
}

# REPAIR
# A hold miss is mended on the capture side and a setup miss on the launch side, by one cell made
# one flavour faster on that clock path alone. Cells with the fewest registers below come first (a
# macro's own branch has none), so that the trim's balance moves as little as possible. With
# EIS_TRIM_SLOW_LAUNCH set, a hold miss that no clock cell mends may then be mended by the launch
# register itself made one flavour slower, which delays its output and leaves its clock pin where
# it is. A swap is kept when the endpoint gains and neither worst slack falls below its margin or
# its value before the swap.
set slow_launch [expr {[info exists ::env(EIS_TRIM_SLOW_LAUNCH)] && $::env(EIS_TRIM_SLOW_LAUNCH) eq "1"}]
set margins [dict create min $::env(EIS_TRIM_HOLD_MARGIN) max $::env(EIS_TRIM_SETUP_MARGIN)]
set summary [open $::env(EIS_TRIM_REPAIR_SUMMARY) w]
set added {}
set skipped {}
for {set round 1} {$round <= $::env(EIS_TRIM_REPAIR_ROUNDS)} {incr round} {
  set target ""
  foreach kind {min max} {
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max [dict get $margins $kind]] {
      set endpoint [get_property $path_end endpoint]
      if {[dict exists $skipped [get_full_name $endpoint]]} continue
      set target [list $kind $path_end]
      break
    }
    if {$target ne ""} break
  }
  if {$target eq ""} break
  lassign $target kind path_end
  set endpoint [get_property $path_end endpoint]
  set capture [eis_trim::instance $endpoint]
  set launch [eis_trim::instance [get_property $path_end startpoint]]
  set capture_path [expr {$capture eq "" ? {} : [eis_trim::clock_path $capture]}]
  set launch_path [expr {$launch eq "" ? {} : [eis_trim::clock_path $launch]}]
  lassign [expr {$kind eq "min" ? [list $capture_path $launch_path] : [list $launch_path $capture_path]}] own other
  set candidates {}
  foreach cell $own {
    if {$cell in $other || [dict exists $holding [$cell getName]]} continue
    set faster [eis_trim::flavour_step $cell faster]
    if {$faster eq ""} continue
    set count [expr {[dict exists $below [$cell getName]] ? [dict get $below [$cell getName]] : 0}]
    lappend candidates [list $count $cell $faster]
  }
  set candidates [lsort -integer -index 0 $candidates]
  if {$kind eq "min" && $slow_launch && $launch ne "" && ![[$launch getMaster] isBlock]} {
    set slower [eis_trim::flavour_step $launch slower]
    if {$slower ne ""} { lappend candidates [list 0 $launch $slower] }
  }
  set slack_before [get_property $endpoint slack_[expr {$kind eq "min" ? "min" : "max"}]]
  set worst_before [dict create min [worst_slack -min] max [worst_slack -max]]
  set kept ""
  foreach candidate $candidates {
    lassign $candidate count cell master
    set before [$cell getMaster]
    $cell swapMaster $master
    set slack_after [get_property $endpoint slack_$kind]
    set fine [expr {$slack_after > $slack_before + 0.1}]
    foreach check {min max} {
      set floor [expr {min([dict get $margins $check], [dict get $worst_before $check])}]
      if {$check ne $kind && [worst_slack -$check] < $floor - 0.05} { set fine 0 }
    }
    if {$fine} {
      set kept [list [$cell getName] [$before getName] [$master getName] $count]
      break
    }
    $cell swapMaster $before
  }
  set check [dict get {min hold max setup} $kind]
  if {$kept eq ""} {
    puts $summary [format "round %3d  %s %.1f ps at %s: no swap helps" $round $check $slack_before \
      [get_full_name $endpoint]]
    dict set skipped [get_full_name $endpoint] 1
    continue
  }
  lappend added [lrange $kept 0 2]
  puts $summary [format "round %3d  %s %.1f ps at %s: %s %s -> %s (%d registers below), now %.1f ps" $round \
    $check $slack_before [get_full_name $endpoint] {*}$kept [get_property $endpoint slack_$kind]]
}
puts $summary [format "repaired   setup %.1f ps, hold %.1f ps (slow and fast corners), %d swaps added" \
  [worst_slack -max] [worst_slack -min] [llength $added]]
close $summary

set channel [open $::env(EIS_TRIM_SWAPS_OUT) w]
foreach line [concat $swaps $added] { puts $channel $line }
close $channel
