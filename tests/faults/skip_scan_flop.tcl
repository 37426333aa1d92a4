# deliberate test bug: the middle flop of scan chain 9 is bypassed, so the chain is one flop shorter
# than its chain file, which the scan shift simulation must fail.
set build $::env(EIS_FAULT_BUILD)
set database $build/results/asap7/kaituna_eis/trim/6_final.odb
set chain_file $build/results/asap7/kaituna_eis/base/scan_chains.txt
set chain 9

# CHAIN FILE
# Names are kept as written, with their escaped brackets, which is how the database holds them.
set flops {}
set handle [open $chain_file]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 5 && [lindex $fields 0] eq $chain} { lappend flops [lindex $fields 2] }
}
close $handle
if {[llength $flops] < 3} { error "chain $chain has [llength $flops] flops in $chain_file" }
set middle [expr {[llength $flops] / 2}]

proc scan_input {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name has no connected SI" }
  return $iterm
}

# SKIPPED FLOP
# The middle flop takes its scan input from the net that feeds the flop before it, so the chain
# is one flop shorter than the chain file says. The database is written back in place.
read_db $database
set block [ord::get_db_block]
set victim [scan_input $block [lindex $flops $middle]]
set feed [[scan_input $block [lindex $flops [expr {$middle - 1}]]] getNet]
$victim disconnect
$victim connect $feed
puts "fault: [lindex $flops $middle] (chain $chain position $middle) takes SI from [$feed getName]"

write_db $database
