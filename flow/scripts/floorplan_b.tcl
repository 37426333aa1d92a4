namespace eval eis {}

# The shared floorplan places the macros for the lowered core and the pins of every side.
source $::env(EIS_SCRIPTS)/floorplan.tcl

# STREAM 1 PROFILE PAIR AT THE EAST END
# Stream 1's pair moves, with its hold blockages, to the east end of the north edge, so that the
# traffic between the two pairs spreads over the rows between them instead of meeting over stream
# 1's pin channel. The rows left east of the pair are as wide as those of a bank channel, because
# the M5 strap pitch must fit the shortest row segment and would otherwise shrink.
set back0 [dict get $profile_macros {0 1}]
set front1 [dict get $profile_macros {1 0}]
set end1 [dict get $profile_macros {1 1}]
set channel_rows [expr {$bank_channel - 2 * $halo}]
set shift [eis::snap_down [expr {$core_right - $channel_rows - $halo - [eis::um [[$end1 getBBox] xMax]]}] $grid_x]
set back0_right [eis::um [[$back0 getBBox] xMax]]
foreach copy {0 1} {
  set inst [dict get $profile_macros [list 1 $copy]]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [eis::dbu $shift]}] $y
  $inst setPlacementStatus FIRM
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [eis::um [$box yMin]] < $profile_y - 1e-6 || [eis::um [$box xMin]] < $back0_right} continue
  set region [list [expr {[eis::um [$box xMin]] + $shift}] [eis::um [$box yMin]] \
    [expr {[eis::um [$box xMax]] + $shift}] [eis::um [$box yMax]]]
  odb::dbBlockage_destroy $blockage
  create_blockage -region $region -soft
}

# FIT
set east_rows [expr {$core_right - [eis::um [[$end1 getBBox] xMax]] - $halo}]
if {$east_rows < $channel_rows - 1e-6} {
  utl::error FLW 935 [format "only %.3f um of rows east of stream 1's profile pair, a bank channel has %.3f um" \
    $east_rows $channel_rows]
}
set between_left [expr {$back0_right + $halo}]
set between_right [expr {[eis::um [[$front1 getBBox] xMin]] - $halo}]
set north_span [eis::span $north_groups]
if {$north_span + 10.0 > $between_right - $between_left} {
  utl::error FLW 937 [format "the north pins (%.2f um) and 5 um each side do not fit the %.3f um of rows between the profile pairs" \
    $north_span [expr {$between_right - $between_left}]]
}
utl::info FLW 936 [format "Revision B profile pairs: stream 1's pair %.3f um east to x = %.3f um, %.3f um of rows east of it, %.3f-%.3f um between the pairs' halos." \
  $shift [eis::um [[$front1 getBBox] xMin]] $east_rows $between_left $between_right]

# NORTH PINS BETWEEN THE PAIRS
# Same order and pitch as revision A, centred on the rows between the pairs. Their entries are
# cleared first, because placing a pin twice is an error.
foreach name [dict keys $eis::placed] {
  if {[dict get $eis::placed $name] eq "north"} { dict unset eis::placed $name }
}
set north_start [expr {($between_left + $between_right - $north_span) / 2}]
set north_end [eis::place_side north $north_groups $north_start]
utl::info FLW 938 [format "Revision B north pins: %.1f-%.1f um." $north_start $north_end]

# WEST PINS AS IN REVISION A
# The ISP tap is centred on revision A's middle band, between the bank groups and where revision
# A's profile row stands. South and east pins follow from edges that both revisions share.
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
