# One corner and one mode in each session, as at sign-off.
namespace eval eis_trim {
  variable root [file normalize [file join [file dirname [info script]] ../..]]
}
set corner $::env(EIS_TRIM_CORNER)
if {$corner ni {SS TT FF}} { error "EIS_TRIM_CORNER is $corner, not SS, TT or FF" }
set mode $::env(EIS_TRIM_MODE)
if {$mode ni {func shift}} { error "EIS_TRIM_MODE is $mode, not func or shift" }
source $eis_trim::root/flow/scripts/clock_trim_vt.tcl
eis_trim::read_libraries $corner
read_db $::env(EIS_TRIM_DB)
eis_trim::read_layouts
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
set count 0
set swapped {}
set channel [open $::env(EIS_TRIM_SWAPS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  if {$count >= $::env(EIS_TRIM_COUNT)} break
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "trim swap names no instance: $name" }
  if {[[$inst getMaster] getName] ne $from} { error "$name is [[$inst getMaster] getName], not $from" }
  $inst swapMaster [$db findMaster $to]
  dict set swapped $name 1
  incr count
}
close $channel
if {$count != $::env(EIS_TRIM_COUNT)} { error "the swap list holds $count swaps, not $::env(EIS_TRIM_COUNT)" }

set report [open $::env(EIS_TRIM_CHECK) w]
set failures 0
# The extraction is read ahead of the constraints, since the port references take the mean clock
# arrival when the constraints are read.
source $eis_trim::root/flow/scripts/set_rc.tcl
read_spef $::env(EIS_TRIM_SPEF)
set ::clock_tree_built 1
read_sdc $eis_trim::root/flow/constraints/eis_$mode.sdc
# Sign-off holds scan_en at 0 in the functional mode (the [[inserted]] entry of its configuration),
# so the functional check does too; the shift mode's constraints set it to 1 themselves.
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
foreach {kind margin} [list max $::env(EIS_TRIM_SETUP_MARGIN) min $::env(EIS_TRIM_HOLD_MARGIN)] {
  set check [dict get {max setup min hold} $kind]
  set worst [worst_slack -$kind]
  puts $report [format "%s %-5s %-5s worst slack %.1f ps (margin %s ps) after %d swaps" $corner $mode $check \
    $worst $margin $count]
  if {$worst >= $margin} continue
  incr failures
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $margin] {
    puts $report [format "  %-5s %8.1f ps  %s -> %s" $check [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# PORT REGISTERS
# Each port register's clock arrival against the port registers' mean, which sign-off holds to 5%
# of the period (42.1 ps). The closing stage leaves them within 30 ps at the slow corner.
if {$mode eq "func"} {
  namespace eval eis {}
  source $eis_trim::root/flow/scripts/cts_port_registers.tcl
  set arrivals {}
  foreach inst [eis::clock_port_registers $block clk_core {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode}] {
    set arrival [eis::clock_arrival [$inst findITerm CLK]]
    if {$arrival ne ""} { lappend arrivals [list [$inst getName] $arrival] }
  }
  if {$arrivals eq {}} { error "no port register of clk_core has a clock arrival" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set offsets [lsort -real -index 1 [lmap entry $arrivals { list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}] }]]
  set worst [expr {max(-[lindex $offsets 0 1], [lindex $offsets end 1])}]
  puts $report [format "%s %-5s port  %d registers from %+.1f to %+.1f ps of their mean (limit %s ps)" $corner \
    $mode [llength $offsets] [lindex $offsets 0 1] [lindex $offsets end 1] $::env(EIS_TRIM_PORT_LIMIT)]
  if {$worst > $::env(EIS_TRIM_PORT_LIMIT)} { incr failures }
}

# REGISTER SKEW
# As in the clock report, from the earliest early arrival to the latest late arrival. It is
# reported here and judged by the clock report.
if {$corner eq "TT" && $mode eq "func"} {
  set early 1e9
  set late -1e9
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  puts $report [format "%s %-5s skew  register skew of clk_core %.1f ps (budget %s ps)" $corner $mode \
    [expr {$late - $early}] $::env(EIS_TRIM_SKEW_BUDGET)]
}
# CLOCK-PIN SLEW
# The specification's limit at typical, over every clock pin of every clock, macros too, as the
# clock report judges it. The trim's slower flavours weaken clock cells: on revision B in r27 a
# leaf's registers reached 62.6 ps after the trim while no check read it.
if {$corner eq "TT" && $mode eq "func"} {
  set worst_slew 0.0
  set worst_pin ""
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$worst_pin eq ""} { error "no clock pin has a slew" }
  puts $report [format "%s %-5s slew  worst clock-pin slew %.1f ps at %s (limit %s ps)" $corner $mode $worst_slew \
    $worst_pin $::env(EIS_TRIM_SLEW_LIMIT)]
  if {$worst_slew > $::env(EIS_TRIM_SLEW_LIMIT)} { incr failures }
}
puts $report [expr {$failures ? "FAIL $corner $mode" : "PASS $corner $mode"}]
close $report
