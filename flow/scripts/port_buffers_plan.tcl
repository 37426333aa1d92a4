# A port register behind two or more of the closing stage's port buffers (flow/scripts/eco.tcl)
# keeps only the first of them, the one that round 1 put in front of it; the plan names the
# register, the net that it is to join and the buffers that go. Each later buffer was judged on
# the tree of its round and holds the register about 15 ps at typical after the other registers of
# its leaf, which no threshold swap of the trim can undo, since every cell above the leaf is theirs
# too.
read_db $::env(EIS_PORTS_DB)
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set plan [open $::env(EIS_PORTS_PLAN) w]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  # The port buffers in front of the register, nearest first
  set chain {}
  set net [$clock getNet]
  while {[set cell [driver $net]] ne "" && [string match clkbuf_port_eco_* [$cell getName]]} {
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} { error "port buffer [$cell getName] has no input net" }
  }
  if {[llength $chain] < 2} continue
  set first [lindex $chain end]
  set join [[$first findITerm Y] getNet]
  set going [lmap cell [lrange $chain 0 end-1] { $cell getName }]
  puts $plan [list [$inst getName] [$join getName] $going]
  puts "port buffers: [$inst getName] keeps [$first getName] and loses [join $going {, }]"
  incr count
}
close $plan
puts "port buffers: $count registers behind more than one port buffer"
