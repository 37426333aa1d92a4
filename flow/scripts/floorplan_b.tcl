namespace eval eis {}

# The shared floorplan places the macros for the lowered core and the pins of every side.
source $::env(EIS_SCRIPTS)/floorplan.tcl

# WEST PINS AS IN REVISION A
# The ISP tap is centred on revision A's middle band, between the bank groups and where revision
# A's profile row stands. South, east and north pins follow from edges that both revisions share.
set revision_a_profile_y [eis::snap_down [expr {$::eis::revision_a_core_top - $profile_height}] $grid_y]
foreach name [dict keys $eis::placed] {
  if {[dict get $eis::placed $name] eq "west"} { dict unset eis::placed $name }
}
set west_start [expr {($bank_top + $revision_a_profile_y - [eis::span $west_groups]) / 2}]
set west_end [eis::place_side west $west_groups $west_start]
if {$west_end > $side_pin_limit} {
  utl::error FLW 933 [format "a west pin ends at %.2f um, above revision B's limit of %.2f um" $west_end $side_pin_limit]
}
utl::info FLW 934 [format "Revision B west pins: %.1f-%.1f um, profile row from %.1f um." \
  $west_start $west_end $profile_y]
