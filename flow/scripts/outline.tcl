namespace eval eis {}

# The outline counts the scan flops, so the swap comes first.
source $::env(EIS_SCRIPTS)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set ::eis::netlist_area [expr {$cell_area + $macro_area}]

# CORE AND DIE
# Height a whole number of row pairs, so VDD and VSS rails alternate evenly, and width a multiple of
# 0.108 um, where the placement sites and the M1 and M3 tracks meet.
set row_pair 0.54
set column 0.108
set margin 2.16
set core_area [expr {$::eis::netlist_area * 100.0 / $::env(EIS_UTILIZATION)}]
set core_height [expr {ceil(sqrt($core_area / $::env(EIS_ASPECT_RATIO)) / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_area / $core_height / $column) * $column}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 910 [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.2f%%, aspect %.3f)." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * $::eis::netlist_area / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
