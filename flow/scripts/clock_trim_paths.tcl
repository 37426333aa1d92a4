# The path data of the trim's plan (flow/scripts/clock_trim_plan.py) at one corner (EIS_TRIM_CORNER,
# SS or FF) in the functional mode, one corner loaded as at sign-off: each register-to-register path
# of clk_core with little slack (setup under EIS_TRIM_SETUP_BELOW ps at SS, hold under
# EIS_TRIM_HOLD_BELOW ps at both corners), by its launch and capture clock pins, and, for the first
# cells of the plan's data, the shift of a register's late clock arrival at this corner for each
# flavour, from which the plan scales its typical shifts to this corner.
namespace eval eis_trim {
  variable root [file normalize [file join [file dirname [info script]] ../..]]
}
set corner $::env(EIS_TRIM_CORNER)
if {$corner ni {SS FF}} { error "EIS_TRIM_CORNER is $corner, not SS or FF" }
source $eis_trim::root/flow/scripts/clock_trim_vt.tcl
eis_trim::read_libraries $corner
read_db $::env(EIS_TRIM_DB)
eis_trim::read_layouts
source $eis_trim::root/flow/scripts/set_rc.tcl
read_spef $::env(EIS_TRIM_SPEF)
set ::clock_tree_built 1
read_sdc $eis_trim::root/flow/constraints/eis_func.sdc
# As in the trim's checks (flow/scripts/clock_trim_check.tcl)
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]

# The plan's registers, by instance
set clock_pins {}
set by_instance {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set clock_pins [get_full_name $pin] $pin
  dict set by_instance [[[sta::sta_to_db_pin $pin] getInst] getName] [get_full_name $pin]
}

set out [open $::env(EIS_TRIM_PATHS) w]
puts $out [list corner $corner]
set count 0
foreach {kind check below} [list max setup $::env(EIS_TRIM_SETUP_BELOW) min hold $::env(EIS_TRIM_HOLD_BELOW)] {
  if {$kind eq "max" && $corner ne "SS"} continue
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 50000 -endpoint_path_count 20 \
                      -unique_paths_to_endpoint -slack_max $below] {
    # A port at either end has no cell
    set launch [sta::sta_to_db_pin [get_property $path_end startpoint]]
    set capture [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$launch eq "NULL" || $capture eq "NULL"} continue
    set launch [[$launch getInst] getName]
    set capture [[$capture getInst] getName]
    if {![dict exists $by_instance $launch] || ![dict exists $by_instance $capture]} continue
    puts $out [list path $check [dict get $by_instance $launch] [dict get $by_instance $capture] \
      [format %.2f [get_property $path_end slack]]]
    incr count
  }
}

# SHIFTS AT THIS CORNER
set channel [open $::env(EIS_TRIM_DATA)]
set below_cell {}
set cells {}
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "register"} {
    foreach name [lindex $line 4] {
      if {![dict exists $below_cell $name]} { dict set below_cell $name [lindex $line 1] }
    }
  } elseif {[lindex $line 0] eq "cell" && [llength $cells] < $::env(EIS_TRIM_SAMPLE)} {
    lappend cells [lindex $line 1]
  }
}
close $channel
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no clock cell $name" }
  set pin [dict get $clock_pins [dict get $below_cell $name]]
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavour]} continue
  set late [get_property $pin arrival_max_rise]
  foreach other $eis_trim::flavours {
    if {$other eq $flavour} continue
    set trial [$db findMaster $stem$other]
    if {$trial eq "NULL"} continue
    $inst swapMaster $trial
    puts $out [list shift $name [$trial getName] [format %.3f [expr {[get_property $pin arrival_max_rise] - $late}]]]
    $inst swapMaster $master
  }
}
close $out
puts "trim paths: $corner, $count register paths, [llength $cells] cells sampled"
