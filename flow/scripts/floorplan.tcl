namespace eval eis {}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc eis::um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc eis::dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc eis::snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc eis::snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

set core [$block getCoreArea]
set core_left [eis::um [$core xMin]]
set core_bottom [eis::um [$core yMin]]
set core_right [eis::um [$core xMax]]
set core_top [eis::um [$core yMax]]

# MACROS BY QUERY
# Each macro is found by its master and by the index letters in its instance name: s (stream),
# m (profile copy), l (line parity) and g (group parity).
proc eis::find_macros {master_name letters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set key {}
    foreach letter $letters {
      if {![regexp "(?:^|\[^A-Za-z0-9\])${letter}(\[01\])(?!\[0-9\])" [$inst getName] -> index]} {
        utl::error FLW 920 "[$inst getName] ($master_name) carries no ${letter}0 or ${letter}1 in its name"
      }
      lappend key $index
    }
    if {[dict exists $found $key]} {
      utl::error FLW 921 "[$inst getName] and [[dict get $found $key] getName] share the index $letters = $key"
    }
    dict set found $key $inst
  }
  set expected [expr {1 << [llength $letters]}]
  if {[dict size $found] != $expected} {
    utl::error FLW 922 "$master_name: found [dict size $found] instances, the floorplan needs $expected"
  }
  return $found
}

set profile_macros [eis::find_macros fakeram7_256x256 {s m}]
set luma_macros [eis::find_macros fakeram_256x64 {s l g}]
set chroma_macros [eis::find_macros fakeram7_128x64 {s l g}]

proc eis::master_size {inst} {
  set master [$inst getMaster]
  list [eis::um [$master getWidth]] [eis::um [$master getHeight]]
}

proc eis::pin_counts {inst} {
  set pins 0
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    incr pins
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} { incr inputs }
  }
  list $pins $inputs
}

# KEEP-OUTS AND CHANNELS
# All macro pins sit on the west edge of the master (M4), so the halo's west side is the pin side
# in every orientation. Each pin needs one M4-M5 via site next to the edge. At a via site every
# second track each way (0.096 um), the band is far below one row, so the halo is set by the
# 4 rows that keep standard cells off the macro edge.
set eis::halo 1.08
set eis::via_site 0.096
set halo $eis::halo

# The 2,240 macro inputs need 55 ps of hold at the fast corner (50 ps and the 10% derate), about
# five BUFx2 at 11 ps each. Each macro pin is also served by one register beside it (the word
# cache, capture and select registers). Channels hold both at 60% density.
proc eis::area {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  eis::um [eis::um [expr {[$master getWidth] * [$master getHeight]}]]
}
set eis::hold_buffers [expr {int(ceil(55.0 / 11.0))}]
set eis::hold_area [eis::area BUFx2_ASAP7_75t_L]
set eis::register_area [eis::area SDFHx1_ASAP7_75t_L]
set eis::channel_density 0.6
set grid_x 0.108
set grid_y 2.16

proc eis::pin_halo {pins edge_length} {
  expr {max($eis::halo, $pins * $eis::via_site * $eis::via_site / $edge_length)}
}

# The hold band of one macro edge, reserved by a soft blockage for the buffers added after the tree.
proc eis::hold_band {inputs edge_length} {
  expr {$inputs * $eis::hold_buffers * $eis::hold_area / ($edge_length * $eis::channel_density)}
}

proc eis::channel_width {pins inputs edge_length} {
  set halos [expr {2 * [eis::pin_halo [expr {$pins / 2}] $edge_length]}]
  set holds [eis::hold_band $inputs $edge_length]
  set logic [expr {$pins * $eis::register_area / ($edge_length * $eis::channel_density)}]
  eis::snap_up [expr {$halos + $holds + $logic}] 0.108
}

# Halo box in master coordinates: west (pin side), south, east, north.
proc eis::set_halo {inst pin_side {north ""}} {
  set halo [eis::dbu $eis::halo]
  odb::dbBox_create $inst [eis::dbu $pin_side] $halo $halo [expr {$north eq "" ? $halo : [eis::dbu $north]}]
}

proc eis::place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Soft blockage on the channel side of a pin edge: the global placer keeps logic out of it, and
# the hold buffers are legalized into it later.
proc eis::hold_blockage {inst pin_side width bottom top} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[eis::um [$box xMax]] + $pin_side}]
    create_blockage -region [list $x $bottom [expr {$x + $width}] $top] -soft
  } else {
    set x [expr {[eis::um [$box xMin]] - $pin_side}]
    create_blockage -region [list [expr {$x - $width}] $bottom $x $top] -soft
  }
}

# PROFILE ROW
# Along the north edge, stream 0 then stream 1 from the west. Copy m0 is mirrored so that its pins
# face those of m1 across the stream's channel, which holds the word cache and its adders.
lassign [eis::master_size [dict get $profile_macros {0 0}]] profile_width profile_height
lassign [eis::pin_counts [dict get $profile_macros {0 0}]] profile_pins profile_inputs
set profile_channel [eis::channel_width [expr {2 * $profile_pins}] [expr {2 * $profile_inputs}] $profile_height]
set profile_pin_halo [eis::pin_halo $profile_pins $profile_height]
set profile_hold [eis::hold_band $profile_inputs $profile_height]
set profile_y [expr {[eis::snap_down [expr {$core_top - $profile_height}] $grid_y]}]

# The rows left above the profile macros are reached only through the channels, under M6 that the
# macros' own nets fill. Registers placed there came 90 ps after the mean clock arrival at the
# tree step (r24), because their clock ran up a channel, back down to its mouth and up another, so
# the north halo reaches the core's top edge.
set profile_north [expr {max($halo, $core_top - $profile_y - $profile_height)}]
set x $core_left
foreach stream {0 1} {
  set copy0 [dict get $profile_macros [list $stream 0]]
  set copy1 [dict get $profile_macros [list $stream 1]]
  eis::place $copy0 $x $profile_y MY
  set x [eis::snap_up [expr {$x + $profile_width + $profile_channel}] $grid_x]
  eis::place $copy1 $x $profile_y R0
  set x [eis::snap_up [expr {$x + $profile_width + 2 * $halo}] $grid_x]
  foreach inst [list $copy0 $copy1] {
    eis::set_halo $inst $profile_pin_halo $profile_north
    eis::hold_blockage $inst $profile_pin_halo $profile_hold $profile_y [expr {$profile_y + $profile_height}]
  }
}
set profile_row_right [expr {$x - 2 * $halo}]

# BANK GROUPS
# Along the south edge, stream 0 in the west corner and stream 1 in the east corner, with the strip
# fetch and warp between them. A column holds L[l][g] with C[l][g] above it. Columns g0 are
# mirrored, so each line parity has one channel with the pins of both group parities.
set luma [dict get $luma_macros {0 0 0}]
set chroma [dict get $chroma_macros {0 0 0}]
lassign [eis::master_size $luma] bank_width luma_height
lassign [eis::master_size $chroma] chroma_width chroma_height
if {$chroma_width > $bank_width} { set bank_width $chroma_width }
lassign [eis::pin_counts $luma] luma_pins luma_inputs
lassign [eis::pin_counts $chroma] chroma_pins chroma_inputs
# Chroma as close above luma as the grid allows, so that the halos cover the gap and no sliver of
# rows opens between them.
set chroma_y [eis::snap_up [expr {$core_bottom + $luma_height}] $grid_y]
if {$chroma_y - $core_bottom - $luma_height > 2 * $halo} {
  utl::error FLW 932 "the gap between luma and chroma exceeds their halos"
}
set column_height [expr {$chroma_y + $chroma_height - $core_bottom}]
set column_pins [expr {$luma_pins + $chroma_pins}]
set column_inputs [expr {$luma_inputs + $chroma_inputs}]
set bank_channel [eis::channel_width [expr {2 * $column_pins}] [expr {2 * $column_inputs}] $column_height]
set bank_pin_halo [eis::pin_halo $column_pins $column_height]
set bank_hold [eis::hold_band $column_inputs $column_height]
set group_width [expr {2 * [eis::snap_up [expr {2 * $bank_width + $bank_channel + 2 * $halo}] $grid_x] - 2 * $halo}]

foreach stream {0 1} {
  set x [expr {$stream == 0 ? $core_left : [eis::snap_down [expr {$core_right - $group_width}] $grid_x]}]
  set group_left($stream) $x
  foreach line {0 1} {
    foreach group {0 1} {
      set orient [expr {$group == 0 ? "MY" : "R0"}]
      set luma [dict get $luma_macros [list $stream $line $group]]
      set chroma [dict get $chroma_macros [list $stream $line $group]]
      eis::place $luma $x $core_bottom $orient
      eis::place $chroma $x $chroma_y $orient
      foreach inst [list $luma $chroma] {
        eis::set_halo $inst $bank_pin_halo
      }
      eis::hold_blockage $luma $bank_pin_halo $bank_hold $core_bottom [expr {$core_bottom + $column_height}]
      set x [expr {$group == 0 ? [eis::snap_up [expr {$x + $bank_width + $bank_channel}] $grid_x] : $x + $bank_width}]
    }
    set x [eis::snap_up [expr {$x + 2 * $halo}] $grid_x]
  }
  set group_right($stream) [expr {$x - 2 * $halo}]
}
set bank_top [expr {$core_bottom + $column_height}]

# FIT
set middle_band [expr {$profile_y - $bank_top - 2 * $halo}]
if {$middle_band < 20.0} {
  utl::error FLW 923 [format "only %.1f um between the profile row and the bank groups" $middle_band]
}
if {$group_right(0) + 20.0 > $group_left(1)} {
  utl::error FLW 924 "the bank groups leave no room for the strip fetch and warp"
}
utl::info FLW 925 [format "Channels: profile %.3f um, banks %.3f um; middle band %.1f um; bank groups end at %.1f and start at %.1f um." \
  $profile_channel $bank_channel $middle_band $group_right(0) $group_left(1)]

# PINS
# West and east pins stay below revision B's top edge, which drops by the ratio of the two
# utilizations at the same width, less a margin for the pins' own wiring.
set revision_b_top [expr {$core_bottom + ($core_top - $core_bottom) * $::env(EIS_UTILIZATION) / $::env(EIS_REV_B_UTILIZATION)}]
set side_pin_limit [expr {$revision_b_top - 5.4}]
set eis::track_offset 0.012
set eis::track_pitch 0.048
set eis::pin_pitch [expr {8 * $eis::track_pitch}]
set eis::group_gap [expr {4 * $eis::pin_pitch}]
set eis::placed {}

proc eis::ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  lsort -dictionary -unique $names
}

# Places the groups of one side in order, from start along the edge, one pin every pitch and a gap
# between groups. Returns the position after the last pin.
proc eis::place_side {side groups start} {
  set die [[ord::get_db_block] getDieArea]
  set offset $eis::track_offset
  set track $eis::track_pitch
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set size [expr {$side in {west east} ? {0.192 0.024} : {0.024 0.192}}]
  set position $start
  foreach group $groups {
    foreach name [eis::ports_matching $group] {
      if {[dict exists $eis::placed $name]} { utl::error FLW 926 "$name matches two pin groups" }
      set along [expr {$offset + round(($position - $offset) / $track) * $track}]
      switch $side {
        west  { set location [list 0 $along] }
        east  { set location [list [eis::um [$die xMax]] $along] }
        south { set location [list $along 0] }
        north { set location [list $along [eis::um [$die yMax]]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      dict set eis::placed $name $side
      set position [expr {$position + $eis::pin_pitch}]
    }
    set position [expr {$position + $eis::group_gap}]
  }
  expr {$position - $eis::pin_pitch - $eis::group_gap}
}

proc eis::span {groups} {
  set count 0
  foreach group $groups { incr count [llength [eis::ports_matching $group]] }
  expr {($count - 1) * $eis::pin_pitch + ([llength $groups] - 1) * $eis::group_gap}
}

set west_groups {{isp_tvalid isp_tready isp_tuser isp_tlast isp_tdest} {isp_tdata*}}
set south_groups {{noc_arvalid noc_arready} {noc_araddr*} {noc_arlen*} {noc_rvalid noc_rready noc_rlast noc_rresp*} {noc_rdata*}}
set east_groups {{enc_tvalid enc_tready enc_tdest enc_tuser enc_tlast} {enc_tdata*}}
set north_groups {{test_mode scan_en} {scan_in*} {scan_out*} {clk_core rst_core_n} {clk_ring rst_ring_n}
  {ring_in_valid} {ring_in_data*} {ring_out_valid} {ring_out_data*} {irq}}

# ISP tap in the middle of the west edge, between the bank group and the profile row.
set west_start [expr {($bank_top + $profile_y - [eis::span $west_groups]) / 2}]
set west_end [eis::place_side west $west_groups $west_start]

# Encoder low on the east edge, just above the stream 1 bank group and near the warp.
set east_end [eis::place_side east $east_groups [expr {$bank_top + $halo + 2.16}]]

# NoC centred between the bank groups, opposite the strip fetch.
set south_start [expr {($group_right(0) + $group_left(1) - [eis::span $south_groups]) / 2}]
set south_end [eis::place_side south $south_groups $south_start]
if {$south_start < $group_right(0) || $south_end > $group_left(1)} {
  utl::error FLW 927 "the NoC pins do not fit between the bank groups"
}

# Test, clocks, resets and ring along the north edge east of the profile row, ring last, beside
# the register file in the north-east.
set north_start [expr {$core_right - 10.0 - [eis::span $north_groups]}]
if {$north_start < $profile_row_right + 5.0} {
  utl::error FLW 928 "the north pins do not fit east of the profile row"
}
eis::place_side north $north_groups $north_start

foreach end [list $west_end $east_end] {
  if {$end > $side_pin_limit} {
    utl::error FLW 929 [format "a west or east pin ends at %.2f um, above revision B's limit of %.2f um" $end $side_pin_limit]
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $eis::placed [$bterm getName]]} { utl::error FLW 930 "port [$bterm getName] has no pin group" }
}
utl::info FLW 931 [format "Pins: west %.1f-%.1f, east to %.1f (limit %.1f for revision B), south %.1f-%.1f, north from %.1f um." \
  $west_start $west_end $east_end $side_pin_limit $south_start $south_end $north_start]
