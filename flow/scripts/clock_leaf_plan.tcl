# A register clocked straight from a branch net, beside the leaf buffers of its own clock, lies a
# leaf stage (about 20 ps) ahead of its neighbours, and every cell above it is theirs too, so no
# threshold swap can move it alone. On revision B, u_warp/s10_cb[11] on clknet_4_14_0_u_warp/gclk
# was the earliest register where the trim stopped (r21 and r23). Such a register joins the nearest
# leaf net below its branch.
read_db $::env(EIS_LEAF_DB)
set block [ord::get_db_block]

proc clock_load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return macro }
  set name [$master getName]
  if {[string match BUF* $name]} { return buffer }
  if {[string match ICG* $name]} { return gate }
  if {[[$iterm getMTerm] getName] eq "CLK"} { return register }
  return load
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# A leaf net drives registers and dummy loads alone.
proc is_leaf {net} {
  if {$net eq "NULL"} { return 0 }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    switch [clock_load_kind $iterm] {
      register { incr registers }
      load {}
      default { return 0 }
    }
  }
  expr {$registers > 0}
}

set plan [open $::env(EIS_LEAF_PLAN) w]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    switch [clock_load_kind $iterm] {
      register { lappend registers [$iterm getInst] }
      buffer {
        set below [output_net [$iterm getInst]]
        if {[is_leaf $below]} { lappend leaves [list [$iterm getInst] $below] }
      }
    }
  }
  # A leaf net with a branch of its own for a few port registers (cts_port_registers.tcl) is no
  # branch net.
  if {$registers eq {} || [llength $leaves] <= [llength $registers]} continue
  foreach register $registers {
    lassign [$register getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance {*}$leaf] }
    }
    lassign $nearest distance buffer below
    puts $plan [list [$register getName] [$net getName] [$below getName]]
    puts [format "clock leaf: %s from %s to %s (driver %.1f um away)" [$register getName] [$net getName] \
      [$below getName] [expr {$distance / 1000.0}]]
    incr moved
  }
}
close $plan
puts "clock leaf: $moved registers on branch nets"

# LONG WIRES
# A pin over the specification's slew limit (320 ps) at the slow corner, timed on the closing
# stage's extraction, gets a buffer of its driver's own cell half way between the driver and the
# pin's cell, and the buffer drives that pin alone (flow/scripts/clock_leaf.tcl). The closing
# stage's slew round only sizes a driver up: on revision B in r25, u_profile/wire17590/A stayed at
# 432 ps at the end of a 92 um wire from a BUFx16f, the largest buffer that the flow may use. Each
# such pin is a line of EIS_LEAF_WIRES.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L SL R} {
  foreach file [lsort [glob $libraries/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*]] { read_liberty $file }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} { read_liberty $libraries/$macro.lib }
set ::clock_tree_built 1
read_sdc $::env(EIS_LEAF_SDC)
read_spef $::env(EIS_LEAF_SPEF)
set_max_transition 320 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set wires [open $::env(EIS_LEAF_WIRES) w]
set long 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "slew violator $pin is not an input pin of a cell" }
  puts $wires [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq ""} { error "the net of slew violator $pin has no driving cell" }
  puts [format "long wire: %s at %.1f ps (limit %.1f ps), driven by %s (%s)" $pin $slew $limit \
    [$driver getName] [[$driver getMaster] getName]]
  incr long
}
close $wires
if {$long != [sta::max_slew_violation_count]} { error "[sta::max_slew_violation_count] slew violations, $long of them read from the report" }
puts "long wire: $long pins over the slew limit at the slow corner"
