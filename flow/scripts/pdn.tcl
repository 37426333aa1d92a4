namespace eval eis {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CURRENT DENSITY
# Macros at their stated power and the logic at the upper end of its estimate, spread over the core.
set macro_mw {fakeram7_256x256 8.0 fakeram_256x64 3.0 fakeram7_128x64 2.0}
set logic_mw 100.0
set supply 0.7
set total_mw $logic_mw
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} { set total_mw [expr {$total_mw + [dict get $macro_mw $master]}] }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set current_density [expr {$total_mw * 1e-3 / $supply / $core_area}]

# STRAP PITCHES
# Each layer carries the current of its catchment between two feeds on the layer above. For
# straps of width w, sheet resistance R and same-net pitch p, fed every L, the drop midway is
# J p L^2 R / (8 w). The 21 mV limit (3% of 0.7 V) keeps 20% for vias and is shared equally by
# the rails and M5 to M8, which fixes each pitch from the one below. M9 is the block pin and is
# fed along its length. Sheet resistances come from the platform's RC per micron at minimum width.
set budget [expr {0.03 * $supply * 0.8 / 5}]
set rail_pitch 0.54
set rail_ohm_per_um [expr {1.0 / (1.0 / 70.4 + 1.0 / 46.2)}]
set layers {
  M5 0.12  0.46 2.16
  M6 0.288 0.38 2.16
  M7 0.544 0.40 2.16
  M8 1.6   0.34 4.32
  M9 1.6   0.36 4.32
}
# Over the macros the load is not spread. A chroma macro draws 5.3 mW (the specification's 2 mW and
# 3.3 mW of its own Liberty power in the workload of run r07) over 361 um2, five times the core's
# average, and with the pitches above all of it reached the grid through one M7 strap at the
# macro's edge (5.7% drop). M7 to M9 are therefore set so that every macro is crossed at least
# twice by each of them on each net.
set macro_pitch {M7 8.64 M8 8.64 M9 8.64}
set below_pitch $rail_pitch
set below_load [expr {$rail_ohm_per_um}]
set pitch_report {}
# M5 must also cross every row segment, the channels between macros included, with a whole
# VDD and VSS pair, or the rails there float.
set shortest_row 1e9
foreach row [$block getRows] {
  set shortest_row [expr {min($shortest_row, double([[$row getBBox] dx]) / $dbu)}]
}
foreach {layer width sheet grid} $layers {
  set pitch [expr {sqrt(8.0 * $budget / ($current_density * $below_pitch * $below_load))}]
  if {$layer eq "M5"} { set pitch [expr {min($pitch, $shortest_row - 2 * $width - 0.096)}] }
  if {[dict exists $macro_pitch $layer]} { set pitch [expr {min($pitch, [dict get $macro_pitch $layer])}] }
  set pitch [expr {max($grid, floor($pitch / $grid) * $grid)}]
  dict set strap_pitch $layer $pitch
  dict set strap_width $layer $width
  lappend pitch_report [format "%s %.2f um" $layer $pitch]
  set below_pitch $pitch
  set below_load [expr {$sheet / $width}]
}
utl::info FLW 940 [format "Grid for %.1f mW over %.0f um2 (%.2f W/mm2), shortest row %.2f um: %s." \
  $total_mw $core_area [expr {$total_mw / $core_area * 1e3}] $shortest_row [join $pitch_report ", "]]

# STANDARD CELL GRID
# M8 and M9 carry only power. The vias from M6 to M7 and from M8 to M9 take a wider cut pitch
# than pdngen's default, which breaks the deck's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set width [dict get $strap_width $layer]
  set pitch [dict get $strap_pitch $layer]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {max($width, 0.096)}] \
    -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 bars across their full width. M5 straps over each macro pick
# them up, and M6 straps at the same pitch carry the current to the core grid's M7.
set macro_strap_pitch 2.16
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [dict keys $macro_mw] \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.096 -pitch $macro_strap_pitch -offset 0.54
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_strap_pitch -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
