namespace eval eis {}

# Gcell usage and capacity that the global router stored in the database, for the congestion
# picture and the channel figures of revision B.
read_db $::env(EIS_CONGESTION_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { utl::error FLW 970 "$::env(EIS_CONGESTION_DB) holds no gcell grid" }

# GCELLS
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < 2 || $level > 7} continue
  lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
}
set out [open $::env(EIS_CONGESTION_BOXES) w]
puts $out "layers [join [lmap {layer direction} $layers { list [$layer getName] $direction }]]"
puts $out [format "die - %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
puts $out [format "core - %d %d %d %d" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro %s %d %d %d %d" [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set per_layer {}
    foreach {layer direction} $layers {
      lappend per_layer [$grid getUsage $layer $i $j] [$grid getCapacity $layer $i $j]
    }
    set box [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
    lappend cells [list {*}$box $per_layer]
    puts $out "gcell - [join $box] [join $per_layer]"
  }
}
close $out

# REGIONS
# Usage over capacity by layer in the core, in each profile pair's pin channel, over the profile
# row, in a strip below it and in the middle band, with the count of gcells whose usage exceeds
# their capacity.
proc eis::region_line {name box cells layers} {
  lassign $box left bottom right top
  set count [expr {[llength $layers] / 2}]
  set usage [lrepeat $count 0]
  set capacity [lrepeat $count 0]
  set overflow 0
  set inside 0
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 per_layer
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    incr inside
    set over 0
    for {set k 0} {$k < $count} {incr k} {
      lassign [lrange $per_layer [expr {2 * $k}] [expr {2 * $k + 1}]] used available
      lset usage $k [expr {[lindex $usage $k] + $used}]
      lset capacity $k [expr {[lindex $capacity $k] + $available}]
      if {$used > $available} { set over 1 }
    }
    incr overflow $over
  }
  set figures {}
  foreach {layer direction} $layers usage_sum $usage capacity_sum $capacity {
    lappend figures [format "%s %3.0f%%" [$layer getName] [expr {100.0 * $usage_sum / max(1, $capacity_sum)}]]
  }
  format "%-24s %6d gcells %5d over  %s" $name $inside $overflow [join $figures "  "]
}

proc eis::profile_macro {stream copy} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp "s${stream}_m${copy}" $name]} { return $inst }
  }
  utl::error FLW 972 "no profile macro for stream $stream, copy $copy"
}

set report [open $::env(EIS_CONGESTION_REPORT) w]
puts $report [eis::region_line core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $cells $layers]
set row_left [$core xMax]
set row_right [$core xMin]
foreach stream {0 1} {
  set west [[eis::profile_macro $stream 0] getBBox]
  set east [[eis::profile_macro $stream 1] getBBox]
  puts $report [eis::region_line "profile channel s$stream" \
    [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]] $cells $layers]
  set row_left [expr {min($row_left, [$west xMin])}]
  set row_right [expr {max($row_right, [$east xMax])}]
  set row_bottom [$west yMin]
  set row_top [$west yMax]
}
puts $report [eis::region_line "profile row" [list $row_left $row_bottom $row_right $row_top] $cells $layers]
set below [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
puts $report [eis::region_line "10.8 um below the row" [list $row_left [expr {$row_bottom - $below}] $row_right $row_bottom] $cells $layers]
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}] }
}
puts $report [eis::region_line "middle band" [list [$core xMin] $bank_top [$core xMax] $row_bottom] $cells $layers]
close $report
puts [read [set handle [open $::env(EIS_CONGESTION_REPORT)]]][close $handle]
