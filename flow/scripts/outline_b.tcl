namespace eval eis {}

# REVISION A OUTLINE
# The same script and netlist give revision A's core, whose width and south edge are kept.
set revision_b_utilization $::env(EIS_UTILIZATION)
set revision_b_aspect_ratio $::env(EIS_ASPECT_RATIO)
set ::env(EIS_UTILIZATION) $::env(EIS_REV_A_UTILIZATION)
set ::env(EIS_ASPECT_RATIO) $::env(EIS_REV_A_ASPECT_RATIO)
source $::env(EIS_SCRIPTS)/outline.tcl
set ::env(EIS_UTILIZATION) $revision_b_utilization
set ::env(EIS_ASPECT_RATIO) $revision_b_aspect_ratio
set ::eis::revision_a_core_top [expr {$margin + $core_height}]

# LOWERED NORTH EDGE
# Whole row pairs, rounded down so that the netlist reaches the target.
set core_height [expr {floor($::eis::netlist_area * 100.0 / $::env(EIS_UTILIZATION) / $core_width / $row_pair) * $row_pair}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 911 [format "Revision B outline: core %.3f x %.3f um (%.2f%%, aspect %.3f), north edge %.3f um below revision A's." \
  $core_width $core_height [expr {100.0 * $::eis::netlist_area / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}] [expr {$::eis::revision_a_core_top - $margin - $core_height}]]
