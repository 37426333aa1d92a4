# Swaps between threshold flavours keep a clock cell's footprint and pins, so the routing and its
# extraction stay valid and the skew reached here is the one that the clock report measures. One
# corner is loaded, so that no latency mixes corners.
namespace eval eis_trim {
  variable root [file normalize [file join [file dirname [info script]] ../..]]
}
source $eis_trim::root/flow/scripts/clock_trim_vt.tcl

eis_trim::read_libraries TT
read_db $::env(EIS_TRIM_DB)
eis_trim::read_layouts
set ::clock_tree_built 1
read_sdc $eis_trim::root/flow/constraints/eis_func.sdc
source $eis_trim::root/flow/scripts/set_rc.tcl
read_spef $::env(EIS_TRIM_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $::env(EIS_TRIM_SUMMARY) w]

proc eis_trim::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc eis_trim::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The clock path of a register pin, from its driving cell up to the root, as database instances
proc eis_trim::path {pin} {
  set cells {}
  set inst [eis_trim::driver [[sta::sta_to_db_pin $pin] getNet]]
  while {$inst ne ""} {
    lappend cells $inst
    set input [eis_trim::clock_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set inst [eis_trim::driver [$input getNet]]
  }
  return $cells
}

# REGISTERS
# The clock report's register pins of clk_core: every clock pin but the macros'.
set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend registers $pin
}
if {$registers eq {}} { error "no register clock pins of clk_core" }

proc eis_trim::skew {registers} {
  set early 1e9
  set late -1e9
  foreach pin $registers {
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {$minimum eq "" || $maximum eq ""} { error "[get_full_name $pin] has no clock arrival" }
    if {$minimum < $early} {
      set early $minimum
      set earliest $pin
    }
    if {$maximum > $late} {
      set late $maximum
      set latest $pin
    }
  }
  list [expr {$late - $early}] $early $late $earliest $latest
}

# TRIM
# Each round tries every cell on the latest register's own clock path one flavour faster and every
# cell on the earliest register's own path one flavour slower, and keeps the swap that lowers the
# skew most.
# Where several registers share the extreme arrival, a swap that moves this one without worsening
# the other side also counts. A cell is moved one way only, since with three flavours a cell on
# both sides' paths was swapped back and forth with no gain (r23).
set goal $::env(EIS_TRIM_GOAL)
lassign [eis_trim::skew $registers] skew early late earliest latest
puts $summary [format "routed     register skew at typical %.1f ps (early %.1f, late %.1f ps), goal %.1f ps" \
  $skew $early $late $goal]
set swaps [open $::env(EIS_TRIM_SWAPS) w]
set count 0
set directions {}

# PLAN
# The plan's swaps (flow/scripts/clock_trim_plan.py) first, each cell then kept to its direction.
set channel [open $::env(EIS_TRIM_PLAN)]
set planned {}
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} { error "trim plan does not apply: $line" }
  set master [$db findMaster $to]
  if {$master eq "NULL"} { error "trim plan names no cell $to" }
  regexp {_ASAP7_75t_([A-Z]+)$} $from -> old_flavour
  regexp {_ASAP7_75t_([A-Z]+)$} $to -> new_flavour
  set order [lmap vt $eis_trim::flavours { string trimright $vt }]
  set faster [expr {[lsearch -exact $order $new_flavour] < [lsearch -exact $order $old_flavour]}]
  if {[lsearch -exact $order $new_flavour] < 0} { error "trim plan gives $name the flavour $new_flavour, not one of $order" }
  $inst swapMaster $master
  dict set directions $name [expr {$faster ? "faster" : "slower"}]
  lappend planned [list $name $from $to]
  incr count
}
close $channel
lassign [eis_trim::skew $registers] skew early late earliest latest
foreach swap $planned { puts $swaps [list {*}$swap [format %.2f $skew]] }
puts $summary [format "planned    register skew at typical %.1f ps (early %.1f, late %.1f ps), %d cells swapped" \
  $skew $early $late $count]
# PATH BOUNDS
# With the plan's path list (EIS_TRIM_BOUNDS, written by flow/scripts/clock_trim_plan.py), a greedy
# swap is refused where it takes a listed path's slack, estimated as the plan does from its
# registers' late arrivals at typical, below the plan's floor for it, or lowers a path that is
# already below. A register's arrival is read from the timer, so the estimate starts from the
# plan's swaps as they came out, not as they were planned.
set bounded {}
set bounded_pins {}
if {[info exists ::env(EIS_TRIM_BOUNDS)] && $::env(EIS_TRIM_BOUNDS) ne ""} {
  set register_pins {}
  foreach pin $registers { dict set register_pins [get_full_name $pin] $pin }
  set channel [open $::env(EIS_TRIM_BOUNDS)]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 8 || [lindex $line 0] ni {setup hold}} { error "unreadable path bound: $line" }
    lassign $line check launch capture slack ratio floor launch_late capture_late
    foreach name [list $launch $capture] {
      if {![dict exists $bounded_pins $name]} {
        if {![dict exists $register_pins $name]} { error "path bound names no register clock pin $name" }
        dict set bounded_pins $name [dict get $register_pins $name]
      }
    }
    lappend bounded [list [expr {$check eq "setup" ? 1 : -1}] $launch $capture $slack $ratio $floor $launch_late $capture_late]
  }
  close $channel
  if {$bounded eq {}} { error "$::env(EIS_TRIM_BOUNDS) lists no path" }
}
# Each listed path's estimated slack at its corner, in the order of the list
proc eis_trim::path_slacks {} {
  upvar #0 bounded bounded bounded_pins bounded_pins
  set arrival {}
  dict for {name pin} $bounded_pins { dict set arrival $name [get_property $pin arrival_max_rise] }
  lmap path $bounded {
    lassign $path sign launch capture slack ratio floor launch_late capture_late
    set moved [expr {([dict get $arrival $capture] - $capture_late) - ([dict get $arrival $launch] - $launch_late)}]
    expr {$slack + $sign * $ratio * $moved}
  }
}
# The first listed path that a trial takes below its floor or lowers below it, or ""
proc eis_trim::path_broken {before after} {
  upvar #0 bounded bounded
  foreach path $bounded old $before new $after {
    set floor [lindex $path 5]
    if {$new < $floor - 0.05 && $new < $old - 0.05} { return [lrange $path 0 2] }
  }
  return ""
}
set path_slacks [expr {$bounded eq {} ? {} : [eis_trim::path_slacks]}]
if {$bounded ne {}} {
  set lowest ""
  foreach path $bounded value $path_slacks {
    set room [expr {$value - [lindex $path 5]}]
    if {$lowest eq "" || $room < [lindex $lowest 0]} { set lowest [list $room $path] }
  }
  lassign $lowest room path
  puts $summary [format "path bounds %d paths, least room after the plan %.1f ps (%s %s -> %s)" [llength $bounded] \
    $room [expr {[lindex $path 0] == 1 ? "setup" : "hold"}] [lindex $path 1] [lindex $path 2]]
}
set refused 0
eis_trim::read_option_slews $::env(EIS_TRIM_DATA)

for {set round 1} {$round <= $::env(EIS_TRIM_ROUNDS) && $skew > $goal} {incr round} {
  set late_path [eis_trim::path $latest]
  set early_path [eis_trim::path $earliest]
  set candidates {}
  foreach inst $late_path {
    if {$inst ni $early_path} { lappend candidates $inst faster }
  }
  foreach inst $early_path {
    if {$inst ni $late_path} { lappend candidates $inst slower }
  }
  set own_late [get_property $latest arrival_max_rise]
  set own_early [get_property $earliest arrival_min_rise]
  set best ""
  foreach {inst to} $candidates {
    if {[dict exists $directions [$inst getName]] && [dict get $directions [$inst getName]] ne $to} continue
    set master [eis_trim::flavour_step $inst $to]
    if {$master eq "" || ![eis_trim::slew_allowed $inst $master]} continue
    set before [$inst getMaster]
    $inst swapMaster $master
    set trial [eis_trim::skew $registers]
    set moved [expr {$to eq "faster" ? $own_late - [get_property $latest arrival_max_rise]
                                  : [get_property $earliest arrival_min_rise] - $own_early}]
    set trial_paths [expr {$bounded eq {} ? {} : [eis_trim::path_slacks]}]
    $inst swapMaster $before
    lassign $trial trial_skew trial_early trial_late
    set other_kept [expr {$to eq "faster" ? $trial_early >= $early - 0.05 : $trial_late <= $late + 0.05}]
    if {!($trial_skew < $skew - 0.05 || ($trial_skew <= $skew + 0.01 && $other_kept && $moved > 0.5))} continue
    if {$bounded ne {} && [set broken [eis_trim::path_broken $path_slacks $trial_paths]] ne ""} {
      incr refused
      puts $summary [format "refused    %-52s %s: %s path %s -> %s below its floor" [$inst getName] $to \
        [expr {[lindex $broken 0] == 1 ? "setup" : "hold"}] [lindex $broken 1] [lindex $broken 2]]
      continue
    }
    if {$best eq "" || $trial_skew < [lindex $best 1 0] - 0.05 ||
        ($trial_skew <= [lindex $best 1 0] + 0.05 && $moved > [lindex $best 3])} {
      set best [list $inst $trial $master $moved $to]
    }
  }
  if {$best eq ""} {
    puts $summary [format "no swap on the clock paths of %s (late) or %s (early) lowers the skew" \
      [get_full_name $latest] [get_full_name $earliest]]
    break
  }
  lassign $best inst trial master moved to
  dict set directions [$inst getName] $to
  set from [[$inst getMaster] getName]
  $inst swapMaster $master
  if {$bounded ne {}} { set path_slacks [eis_trim::path_slacks] }
  incr count
  puts $swaps [list [$inst getName] $from [$master getName] [format %.2f [lindex $trial 0]]]
  puts $summary [format "swap %3d   %-52s %s -> %s  skew %.1f ps" $count [$inst getName] $from \
    [$master getName] [lindex $trial 0]]
  lassign $trial skew early late earliest latest
}
close $swaps
lassign [eis_trim::skew $registers] skew early late earliest latest
puts $summary [format "trimmed    register skew at typical %.1f ps (early %.1f, late %.1f ps), %d cells swapped" \
  $skew $early $late $count]
if {$bounded ne {}} { puts $summary "path bounds refused $refused trial swaps" }

# Each register's room at typical, which the repair after the trim must not use up
# (flow/scripts/clock_trim_repair.tcl): how far its late arrival may rise before it passes the
# latest, and its early arrival fall before it passes the earliest.
set headroom [open $::env(EIS_TRIM_HEADROOM) w]
set count_early 0
set count_late 0
foreach pin $registers {
  set late_room [expr {$late - [get_property $pin arrival_max_rise]}]
  set early_room [expr {[get_property $pin arrival_min_rise] - $early}]
  puts $headroom [list [[[sta::sta_to_db_pin $pin] getInst] getName] [format %.3f $late_room] [format %.3f $early_room]]
  if {$early_room < 4} { incr count_early }
  if {$late_room < 4} { incr count_late }
}
close $headroom
puts $summary [format "early      %d registers within 4 ps of the earliest, %d within 4 ps of the latest" \
  $count_early $count_late]
puts $summary "earliest   [get_full_name $earliest]"
puts $summary "latest     [get_full_name $latest]"
close $summary
