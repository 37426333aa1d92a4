# Plan of one round of the clock balance at global route (flow/scripts/grt_balance.tcl runs it in
# an openroad session of its own). The typical corner alone is loaded, since the register skew
# budget holds there and the slow corner's arrivals, mapped linearly, were 12 ps off per leaf group
# on revision A's r11 tree. The parasitics come from the database's global route.
#
# Input:  EIS_BAL_DB (a globally routed database), EIS_BAL_SDC, EIS_BAL_ROUND
# Output: EIS_BAL_PLAN, one edit a line, with database names:
#   swap  INSTANCE MASTER           a late subtree's cell to its SLVT twin
#   delay INSTANCE PIN COUNT        COUNT delay buffers in front of the cell's clock input
#   remove INSTANCE                 an earlier round's delay buffer taken out
# and EIS_BAL_SUMMARY, the round's figures.
namespace eval eis {}
set root [file normalize [file join [file dirname [info script]] ../..]]
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach file [glob $libs/asap7sc7p5t_*_${vt}_TT_nldm_2*] { read_liberty $file }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} { read_liberty $libs/$macro.lib }
read_db $::env(EIS_BAL_DB)
set ::clock_tree_built 1
read_sdc $::env(EIS_BAL_SDC)
source $root/flow/scripts/set_rc.tcl
# Clock layers' RC fitted to revision A's extraction (make clock-rc): with the platform's values the
# leaf groups' arrivals at global route differed from the extraction by 6.5 ps (one standard
# deviation) and 28.5 ps end to end (r17); with the fit, 4.4 and 25.7 ps on the same database.
source $root/flow/scripts/grt_clock_rc.tcl
if {![grt::have_routes]} { error "$::env(EIS_BAL_DB) holds no global route" }
estimate_parasitics -global_routing

# SETTINGS
# Delay of one added buffer in front of a tree cell at typical: the median over the buffers that
# earlier rounds added, or the first round's guess.
set step        [expr {[info exists ::env(EIS_BAL_STEP)] ? $::env(EIS_BAL_STEP) : 14.0}]
set measured {}
foreach input [get_pins -quiet clkbal_buf_*/A] {
  set before [get_property $input arrival_max_rise]
  set output [get_pins -of_objects [get_cells -of_objects $input] -filter "direction==output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
  if {$before eq "" || [llength $loads] != 1} continue
  set after [get_property $loads arrival_max_rise]
  if {$after ne ""} { lappend measured [expr {$after - $before}] }
}
if {[llength $measured] >= 10} {
  set step [lindex [lsort -real $measured] [expr {[llength $measured] / 2}]]
}
# Share of leaf groups that may stay above the target and get faster cells instead.
set late_share  [expr {[info exists ::env(EIS_BAL_LATE_SHARE)] ? $::env(EIS_BAL_LATE_SHARE) : 0.02}]
set tolerance   [expr {[info exists ::env(EIS_BAL_TOLERANCE)] ? $::env(EIS_BAL_TOLERANCE) : 4.0}]
# Finer steps (EIS_BAL_RESIZE = 1): a leaf driver one size down or up, taken as about 3 ps at
# typical, while the clock pins' slew stays under 45 ps (the limit is 60 ps at typical). On r11's
# database this oscillated: eight rounds ended at 66.0 ps with 1,455 buffers, where delays alone
# reached 63.4 ps in five rounds with 781, so it is off.
set resize      [expr {[info exists ::env(EIS_BAL_RESIZE)] ? $::env(EIS_BAL_RESIZE) : 0}]
set fine_step   3.0
set fine_slew   45.0
set ladder      {BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f}

# GROUPS
# Every register and macro clock pin of clk_core, grouped by the cell that drives its net, with
# the arrival midway between the early and late ones (the derates are symmetric).
proc eis::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc eis::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
        && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return NULL
}

set group_pins {}
set group_slew {}
set early_all {}
set late_all {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set minimum [get_property $pin arrival_min_rise]
  set maximum [get_property $pin arrival_max_rise]
  if {$minimum eq "" || $maximum eq ""} continue
  set driver [eis::driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "NULL"} continue
  set macro [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
  if {!$macro} {
    lappend early_all $minimum
    lappend late_all $maximum
  }
  dict lappend group_pins [$driver getName] [expr {($minimum + $maximum) / 2}]
  set slew [get_property $pin slew_max]
  if {![dict exists $group_slew [$driver getName]] || $slew > [dict get $group_slew [$driver getName]]} {
    dict set group_slew [$driver getName] $slew
  }
}
set skew [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$early_all]}]

set means {}
dict for {name values} $group_pins {
  dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set sorted [lsort -real [dict values $means]]
set count [llength $sorted]
set target [lindex $sorted [expr {min($count - 1, int(floor($count * (1 - $late_share))))}]]

# TREE
# Parent of each tree cell above the groups, up to the clock port.
set block [ord::get_db_block]
set parent {}
set children {}
set frontier [dict keys $means]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    if {[dict exists $parent $name]} continue
    set inst [$block findInst $name]
    set input [eis::clock_input $inst]
    set up ""
    if {$input ne "NULL"} {
      set driver [eis::driver_of [$input getNet]]
      if {$driver ne "NULL"} { set up [$driver getName] }
    }
    dict set parent $name $up
    if {$up ne ""} {
      dict lappend children $up $name
      lappend next $up
    }
  }
  set frontier $next
}

# NEED
# A group's need is the delay that takes its mean to the target; a cell's need is the least need
# of the groups below it, so that the delay goes in as high as it can and no group gets more than
# it needs.
proc eis::need {name} {
  upvar #0 means means children children need_of need_of most_of most_of groups_of groups_of target target
  if {[dict exists $need_of $name]} { return [dict get $need_of $name] }
  set need 1e9
  set most -1e9
  set groups 0
  if {[dict exists $means $name]} {
    set need [expr {$target - [dict get $means $name]}]
    set most $need
    set groups 1
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      set need [expr {min($need, [eis::need $child])}]
      set most [expr {max($most, [dict get $most_of $child])}]
      incr groups [dict get $groups_of $child]
    }
  }
  dict set need_of $name $need
  dict set most_of $name $most
  dict set groups_of $name $groups
  return $need
}
set need_of {}
set most_of {}
set groups_of {}
set roots {}
dict for {name up} $parent {
  if {$up eq ""} { lappend roots $name }
}
foreach name $roots { eis::need $name }

# EDITS
# The first line gives the register skew that the round measured, so that the flow session can
# judge the last round's edits.
set plan [open $::env(EIS_BAL_PLAN) w]
puts $plan [list skew [format %.2f $skew]]
set delays 0
set buffers 0
set swaps 0
proc eis::place_delays {name provided} {
  upvar #0 need_of need_of children children step step plan plan block block delays delays \
    buffers buffers means means group_slew group_slew fine_step fine_step fine_slew fine_slew \
    ladder ladder resized resized resize resize
  set need [dict get $need_of $name]
  set add [expr {int(floor(($need - $provided) / $step + 0.3))}]
  set inst [$block findInst $name]
  if {$add > 0} {
    set input [eis::clock_input $inst]
    if {$input ne "NULL" && ![[$inst getMaster] isBlock]} {
      puts $plan [list delay $name [[$input getMTerm] getName] $add]
      set provided [expr {$provided + $add * $step}]
      incr delays
      incr buffers $add
    }
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] { eis::place_delays $child $provided }
  } elseif {$resize && [dict exists $means $name]} {
    # A leaf driver: what the delays leave goes to its size.
    set rest [expr {$need - $provided}]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} $master -> size vt] && [lsearch $ladder $size] >= 0} {
      set index [lsearch $ladder $size]
      set move [expr {int($rest / $fine_step)}]
      if {$move > 0 && [dict get $group_slew $name] > $fine_slew} { set move 0 }
      set new_index [expr {max(0, min([llength $ladder] - 1, $index + $move))}]
      if {$new_index != $index} {
        puts $plan [list swap $name [lindex $ladder $new_index]_ASAP7_75t_$vt]
        incr resized
      }
    }
  }
}
set resized 0
foreach name $roots { eis::place_delays $name 0.0 }

# A delay buffer of an earlier round whose groups all lie more than half a step above the target
# comes out again (EIS_BAL_REMOVE = 1). Off by default: a round with removals cannot be taken back
# by the flow session's undo, and in r18 revision A's round 4 (3 removals, 26 swaps) took the
# skew from 77.1 to 80.8 ps and kept the balance from returning to 77.1 ps.
set remove_stages [expr {[info exists ::env(EIS_BAL_REMOVE)] ? $::env(EIS_BAL_REMOVE) : 0}]
set removals 0
set removed {}
dict for {name up} $parent {
  if {!$remove_stages || ![string match clkbal_buf_* $name]} continue
  if {[dict get $most_of $name] < -0.6 * $step} {
    puts $plan [list remove $name]
    dict set removed $name 1
    incr removals
  }
}

# Groups above the target: each LVT cell above a late group goes to SLVT, up to the cells that
# serve more than a small share of the groups (a faster trunk moves every group alike). Groups on
# time under a swapped cell get earlier, and the next round's delays take them back.
set swap_groups [expr {max(1, int($count * $late_share * 2))}]
dict for {name up} $parent {
  if {[dict get $need_of $name] >= -$tolerance || [dict get $groups_of $name] > $swap_groups} continue
  # A delay buffer that this plan removes is not swapped too (r18: the swap then found no instance).
  if {[dict exists $removed $name]} continue
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} continue
  set twin [string range $master 0 end-1]SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
  puts $plan [list swap $name $twin]
  incr swaps
}
close $plan

set summary [open $::env(EIS_BAL_SUMMARY) a]
puts $summary [format "round %s: register skew %.1f ps at typical (global route); %d groups, mean %.1f to %.1f ps, target %.1f ps; step %.1f ps; plan: %d delay points, %d buffers, %d removed, %d swaps to SLVT, %d leaf drivers resized" \
  $::env(EIS_BAL_ROUND) $skew $count [lindex $sorted 0] [lindex $sorted end] $target $step $delays $buffers $removals $swaps $resized]
close $summary
