# The data of the trim's plan (flow/scripts/clock_trim_plan.py), at the typical corner with one
# corner loaded: each register's late and early clock arrival, its clock cells up to the root and
# whether it is a port register, and for each of those cells, the shift of the late and early
# arrival at a register below it when the cell takes another threshold flavour. A shift is measured with all other cells as they are,
# so that the plan adds shifts along a path as if they were independent; the trim checks the sum
# that it reaches with the whole timer afterwards.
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

# Clock cells above a register pin, nearest first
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

# PORT REGISTERS
# As the trim's check counts them (flow/scripts/clock_trim_check.tcl)
namespace eval eis {}
source $eis_trim::root/flow/scripts/cts_port_registers.tcl
set ports {}
foreach inst [eis::clock_port_registers $block clk_core {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode}] {
  dict set ports [$inst getName] 1
}
if {$ports eq {}} { error "no port register of clk_core" }

# REGISTERS
# The clock report's register pins of clk_core: every clock pin but the macros'.
set out [open $::env(EIS_TRIM_DATA) w]
set sample {}
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} { error "[get_full_name $pin] has no clock arrival" }
  set path [eis_trim::path $pin]
  if {$path eq {}} { error "[get_full_name $pin] has no clock cell above it" }
  set port [dict exists $ports [[[sta::sta_to_db_pin $pin] getInst] getName]]
  puts $out [list register [get_full_name $pin] $late $early [lmap inst $path { $inst getName }] $port]
  foreach inst $path {
    if {![dict exists $sample [$inst getName]]} { dict set sample [$inst getName] [list $inst $pin] }
  }
  incr count
}
if {$count == 0} { error "no register clock pins of clk_core" }

# CLOCK PINS
# Every clock pin of every clock, the macros' too, as the clock report judges their slew, by its
# database pin.
set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL"} { dict set clock_pins $db_pin $pin }
  }
}
proc eis_trim::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
# The clock pins on a cell's own output net and on those of the clock cells that it drives, whose
# slew a flavour of the cell moves: its own drive, and the input slew of the cells below it.
proc eis_trim::slew_pins {inst} {
  upvar #0 clock_pins clock_pins
  set pins {}
  set net [eis_trim::output_net $inst]
  if {$net eq "NULL"} { return {} }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set below [eis_trim::output_net [$iterm getInst]]
    if {$below ne "NULL" && [$below getSigType] eq "CLOCK"} { lappend nets $below }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[dict exists $clock_pins $iterm]} { lappend pins [dict get $clock_pins $iterm] }
    }
  }
  return $pins
}
proc eis_trim::worst_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  return $worst
}

# SHIFTS AND SLEW
# Each flavour that the trim may use, tried on each cell above a register, against the late and
# early arrival of one register below the cell, with the worst slew at the clock pins that the
# flavour moves (eis_trim::slew_pins), at typical, where the specification limits clock-pin slew.
# On revision B in r27, the trim's RVT on clkbuf_leaf_203_u_correlator/lane_clk and the BUFx2
# above it took that leaf's registers from 60.2 ps to 62.6 ps.
set cells 0
dict for {name entry} $sample {
  lassign $entry inst pin
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavour]} {
    puts $out [list cell $name [$master getName] {}]
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew_pins [eis_trim::slew_pins $inst]
  set options [list [list [$master getName] 0.0 0.0 [format %.2f [eis_trim::worst_slew $slew_pins]]]]
  foreach other $eis_trim::flavours {
    if {$other eq $flavour} continue
    set trial [$db findMaster $stem$other]
    if {$trial eq "NULL"} continue
    $inst swapMaster $trial
    lappend options [list [$trial getName] [expr {[get_property $pin arrival_max_rise] - $late}] \
      [expr {[get_property $pin arrival_min_rise] - $early}] [format %.2f [eis_trim::worst_slew $slew_pins]]]
    $inst swapMaster $master
  }
  puts $out [list cell $name [$master getName] $options]
  incr cells
}
close $out
puts "trim data: $count registers ([dict size $ports] port registers), $cells clock cells with flavours [join $eis_trim::flavours {, }]"
