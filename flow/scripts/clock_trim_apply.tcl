source [file join [file dirname [info script]] clock_trim_vt.tcl]
read_db $::env(EIS_TRIM_DB)
eis_trim::read_layouts
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set channel [open $::env(EIS_TRIM_SWAPS)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || $count >= $::env(EIS_TRIM_COUNT)} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} { error "trim swap does not apply: $line" }
  $inst swapMaster [$db findMaster $to]
  incr count
}
close $channel
if {$count != $::env(EIS_TRIM_COUNT)} { error "the swap list holds $count swaps, not $::env(EIS_TRIM_COUNT)" }
write_db $::env(EIS_TRIM_OUT)
