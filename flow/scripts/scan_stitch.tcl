namespace eval eis {}

set block [ord::get_db_block]
set chain_count $::env(EIS_SCAN_CHAINS)
set ring_chain [expr {$chain_count - 1}]

proc eis::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 950 "no net on port $name" }
  $bterm getNet
}

# SCAN FLOPS BY CLOCK
# Chains 0 to 14 take the clk_core flops and chain 15 the clk_ring flops, so no chain changes clock.
set core_flops {}
set ring_flops {}
foreach cell [get_cells -hier -filter "ref_name =~ SDFH*"] {
  set inst [sta::sta_to_db_inst $cell]
  set clocks [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks]
  set names [lsort -unique [lmap clock $clocks { get_name $clock }]]
  lassign [$inst getLocation] x y
  switch -- $names {
    clk_core { lappend core_flops [list $inst $x $y] }
    clk_ring { lappend ring_flops [list $inst $x $y] }
    default { utl::error FLW 951 "[$inst getName] is clocked by '$names', not by one of clk_core and clk_ring" }
  }
}

# ORDER BY LOCATION
# A serpentine over bands of the core, then cut into equal runs, keeps each chain local. Each run
# starts at its end nearer the north edge, where the scan ports are.
set core [$block getCoreArea]
set band [expr {([$core dy] + 9) / 10}]
proc eis::serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst $y]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { list [lindex $entry 2] [lindex $entry 3] }
}

proc eis::cut {ordered count} {
  set runs {}
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set run [lrange $ordered $first $last]
    if {[lindex $run 0 1] < [lindex $run end 1]} { set run [lreverse $run] }
    lappend runs [lmap entry $run { lindex $entry 0 }]
  }
  return $runs
}

set chains [eis::cut [eis::serpentine $core_flops $band] $ring_chain]
lappend chains [lindex [eis::cut [eis::serpentine $ring_flops $band] 1] 0]

# STITCHING
# SDFH has only QN, so each stage inverts: a chain passes scan_in to scan_out inverted when its
# length is odd.
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain position instance clock inverted"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} { utl::error FLW 952 "scan chain $chain is empty" }
  set clock [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}]
  set net [eis::port_net scan_in\[$chain\]]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
    puts $order_file "$chain $position [$inst getName] $clock [expr {($position + 1) % 2}]"
    incr position
  }

  # scan_out leaves its tie cell, or the port buffer in front of it, for the last flop's QN.
  set out_port [$block findBTerm scan_out\[$chain\]]
  set out_net [$out_port getNet]
  set tie_net $out_net
  foreach iterm [$out_net getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      set tie_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] connect $net
    }
  }
  if {$tie_net eq $out_net} { $out_port connect $net }
  set ties [lmap iterm [$tie_net getITerms] { $iterm getInst }]
  if {![llength [$tie_net getBTerms]] && [llength $ties] == 1 && [string match TIE* [[[lindex $ties 0] getMaster] getName]]} {
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $tie_net
  }
}
close $order_file

set lengths [lmap chain $chains { llength $chain }]
utl::info FLW 953 "Scan chains stitched by location, lengths: [join $lengths { }]."

# SCAN PORT BUFFERS
source $::env(EIS_SCRIPTS)/scan_ports.tcl
set buffered [eis::buffer_scan_ports $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]]
utl::info FLW 954 "Scan ports given a buffer after stitching: [llength $buffered]."
