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
set under {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set register [[sta::sta_to_db_pin $pin] getInst]
  foreach cell [eis_trim::clock_path $register] {
    dict incr below [$cell getName]
    dict lappend under [$cell getName] [$register getName]
  }
}

# HEADROOM
# Each register's room at typical after the balance (flow/scripts/clock_trim.tcl): how far its late
# arrival may rise before it passes the latest, and its early arrival fall before it passes the
# earliest. A swap is a candidate only where each register below it has room for the swap's shift
# at typical (from the plan's data, flow/scripts/clock_trim_data.tcl) and 0.3 ps more, and a kept
# swap uses that room up, so that the repair leaves the balance's skew. In r21 a 4 ps band of early
# registers was held instead (a left_gclk leaf taken for a 1.4 ps hold miss had raised revision A's
# skew from 58.9 to 60.7 ps); on revision B in r26, after the trim's plan, that band held 2,836
# registers and the setup misses of u_profile/corr_stream_q found no cell.
set room {}
set channel [open $::env(EIS_TRIM_HEADROOM)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line name late early
  dict set room $name [list $late $early]
}
close $channel
set shifts {}
set channel [open $::env(EIS_TRIM_DATA)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] ne "cell"} continue
  foreach option [lindex $line 3] {
    lassign $option master late early
    dict set shifts [lindex $line 1] $master [list $late $early]
  }
}
close $channel
eis_trim::read_option_slews $::env(EIS_TRIM_DATA)
proc eis_trim::shift {cell master} {
  upvar #0 shifts shifts
  set name [$cell getName]
  set from [[$cell getMaster] getName]
  if {![dict exists $shifts $name $from] || ![dict exists $shifts $name [$master getName]]} { return "" }
  lassign [dict get $shifts $name $from] late_from early_from
  lassign [dict get $shifts $name [$master getName]] late_to early_to
  list [expr {$late_to - $late_from}] [expr {$early_to - $early_from}]
}
proc eis_trim::fits {cell master} {
  upvar #0 under under room room
  if {![dict exists $under [$cell getName]]} { return 1 }
  set shift [eis_trim::shift $cell $master]
  if {$shift eq ""} { return 0 }
  lassign $shift late early
  foreach register [dict get $under [$cell getName]] {
    lassign [dict get $room $register] late_room early_room
    if {$late > 0 && $late_room < $late + 0.3} { return 0 }
    if {$early < 0 && $early_room < -$early + 0.3} { return 0 }
  }
  return 1
}
proc eis_trim::use_room {cell master} {
  upvar #0 under under room room
  if {![dict exists $under [$cell getName]]} return
  lassign [eis_trim::shift $cell $master] late early
  foreach register [dict get $under [$cell getName]] {
    lassign [dict get $room $register] late_room early_room
    dict set room $register [list [expr {$late_room - max($late, 0)}] [expr {$early_room + min($early, 0)}]]
  }
}

proc eis_trim::instance {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  expr {$db_pin eq "NULL" ? "" : [$db_pin getInst]}
}

# REPAIR
# A hold miss is mended on the capture side and a setup miss on the launch side, by one cell made
# one flavour faster on that clock path alone, or else by one cell on the other side's own path
# made one flavour slower. Cells with the fewest registers below come first (a macro's own branch
# has none), so that the trim's balance moves as little as possible. With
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
  foreach {cells direction exclude} [list $own faster $other $other slower $own] {
    set found {}
    foreach cell $cells {
      if {$cell in $exclude} continue
      set master [eis_trim::flavour_step $cell $direction]
      if {$master eq "" || ![eis_trim::fits $cell $master] || ![eis_trim::slew_allowed $cell $master]} continue
      set count [expr {[dict exists $below [$cell getName]] ? [dict get $below [$cell getName]] : 0}]
      lappend found [list $count $cell $master]
    }
    lappend candidates {*}[lsort -integer -index 0 $found]
  }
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
      $cell swapMaster $before
      eis_trim::use_room $cell $master
      $cell swapMaster $master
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
