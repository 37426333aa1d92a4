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

# ROWS
# The router counts a macro's obstructions as used, so a region that holds macros says little
# about the logic. Regions are therefore judged on row gcells only: those whose centre lies in
# the core and outside every macro and its halo.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set rows {}
foreach cell $cells {
  lassign $cell x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
  set kept 1
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set kept 0; break }
  }
  if {$kept} { lappend rows $cell }
}

# REGIONS
# Usage over capacity by layer, the gcells at 95% or more on any layer, and those over capacity.
proc eis::region_line {name box cells layers} {
  lassign $box left bottom right top
  set count [expr {[llength $layers] / 2}]
  set usage [lrepeat $count 0]
  set capacity [lrepeat $count 0]
  set overflow 0
  set full 0
  set inside 0
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 per_layer
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    incr inside
    set over 0
    set high 0
    for {set k 0} {$k < $count} {incr k} {
      lassign [lrange $per_layer [expr {2 * $k}] [expr {2 * $k + 1}]] used available
      lset usage $k [expr {[lindex $usage $k] + $used}]
      lset capacity $k [expr {[lindex $capacity $k] + $available}]
      if {$used > $available} { set over 1 }
      if {$used > 0 && $used >= 0.95 * $available} { set high 1 }
    }
    incr overflow $over
    incr full $high
  }
  set figures {}
  foreach {layer direction} $layers usage_sum $usage capacity_sum $capacity {
    lappend figures [format "%s %3.0f%%" [$layer getName] [expr {100.0 * $usage_sum / max(1, $capacity_sum)}]]
  }
  format "%-30s %6d gcells %6d at 95%% (%4.1f%%) %4d over  %s" $name $inside $full \
    [expr {100.0 * $full / max(1, $inside)}] $overflow [join $figures "  "]
}

proc eis::profile_macro {stream copy} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp "s${stream}_m${copy}" $name]} { return $inst }
  }
  utl::error FLW 972 "no profile macro for stream $stream, copy $copy"
}

proc eis::box_um {left bottom right top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }
}

# The band under a pair is as deep as the correlator's band below revision B's profile row. The
# box under r12's row is kept in fixed coordinates, so that every floorplan is judged on it.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(1.08 * $dbu)}]
set band [expr {round(28.0 * $dbu)}]
set bank_top [$core yMin]
set bank_right(0) [$core xMin]
set bank_left(1) [$core xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram7_128x64 fakeram_256x64}} continue
  set box [$inst getBBox]
  set bank_top [expr {max($bank_top, [$box yMax])}]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set bank_right(0) [expr {max($bank_right(0), [$box xMax])}]
  } else {
    set bank_left(1) [expr {min($bank_left(1), [$box xMin])}]
  }
}
foreach stream {0 1} {
  set west($stream) [[eis::profile_macro $stream 0] getBBox]
  set east($stream) [[eis::profile_macro $stream 1] getBBox]
}
set pair_bottom [expr {[$west(0) yMin] - $halo}]
set between_left [expr {min([$east(0) xMax], [$east(1) xMax]) + $halo}]
set between_right [expr {max([$west(0) xMin], [$west(1) xMin]) - $halo}]

set report [open $::env(EIS_CONGESTION_REPORT) w]
puts $report "rows only: [llength $rows] of [llength $cells] gcells, macros and halos left out"
puts $report [eis::region_line "every row" [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $rows $layers]
puts $report [eis::region_line "x 2-173 y 68-96 um (r12 row)" [eis::box_um 2 68 173 96] $rows $layers]
foreach stream {0 1} {
  set left [expr {min([$west($stream) xMin], [$east($stream) xMin]) - $halo}]
  set right [expr {max([$west($stream) xMax], [$east($stream) xMax]) + $halo}]
  puts $report [eis::region_line "band under pair s$stream" [list $left [expr {$pair_bottom - $band}] $right $pair_bottom] $rows $layers]
}
if {$between_right - $between_left > 2 * $halo} {
  puts $report [eis::region_line "rows between the pairs" [list $between_left $pair_bottom $between_right [$core yMax]] $rows $layers]
}
puts $report [eis::region_line "south middle" [list $bank_right(0) [$core yMin] $bank_left(1) $bank_top] $rows $layers]
close $report
puts [read [set handle [open $::env(EIS_CONGESTION_REPORT)]]][close $handle]
