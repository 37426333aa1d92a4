namespace eval eis {}

# The shared floorplan places the macros for the lowered core and the pins of every side.
source $::env(EIS_SCRIPTS)/floorplan.tcl

# CHANNEL BETWEEN THE STREAMS
# The detailed placer looks for a site within 27 um (500 sites, 100 rows) of a cell. The backs of
# u_ram_s0_m1 and u_ram_s1_m0 abut, so 70.8 um of the row has no site, and a repair buffer that
# global route puts on the north edge over the middle of the pair cannot be legalized (DPL-0036 in
# r08). Stream 1's pair moves east, with its hold blockages, to open rows between the streams. A
# point over the pairs is then at most 17.7 um (half a macro with its halos) from a row, except at
# the far west of u_ram_s0_m0, against the core edge. The channel is as wide as a bank channel,
# because the M5 strap pitch must fit the shortest row segment and would otherwise shrink.
set back0 [dict get $profile_macros {0 1}]
set back1 [dict get $profile_macros {1 0}]
set gap [eis::um [expr {[[$back1 getBBox] xMin] - [[$back0 getBBox] xMax]}]]
set shift [eis::snap_up [expr {$bank_channel - $gap}] $grid_x]
foreach copy {0 1} {
  set inst [dict get $profile_macros [list 1 $copy]]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [eis::dbu $shift]}] $y
  $inst setPlacementStatus FIRM
}
set back0_right [eis::um [[$back0 getBBox] xMax]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [eis::um [$box yMin]] < $profile_y - 1e-6 || [eis::um [$box xMin]] < $back0_right} continue
  set region [list [expr {[eis::um [$box xMin]] + $shift}] [eis::um [$box yMin]] \
    [expr {[eis::um [$box xMax]] + $shift}] [eis::um [$box yMax]]]
  odb::dbBlockage_destroy $blockage
  create_blockage -region $region -soft
}
set profile_row_right [expr {$profile_row_right + $shift}]
if {$north_start < $profile_row_right + 5.0} {
  utl::error FLW 935 "the north pins do not fit east of the profile row after the channel between the streams"
}
utl::info FLW 936 [format "Revision B channel between the streams: stream 1's profile pair %.3f um east, %.3f um of rows, profile row ends at %.1f um." \
  $shift [expr {$gap + $shift - 2 * $halo}] $profile_row_right]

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
