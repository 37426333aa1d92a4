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
