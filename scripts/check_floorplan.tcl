namespace eval check {
  variable failures 0
}

proc check::result {ok item detail} {
  variable failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

proc check::um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# SETTINGS
proc check::setting {name} {
  set settings [open $::env(EIS_CHECK_SETTINGS)]
  set value ""
  foreach line [split [read $settings] "\n"] {
    if {[regexp "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $line -> found]} { set value $found }
  }
  close $settings
  if {$value eq ""} { error "$name is not set in $::env(EIS_CHECK_SETTINGS)" }
  return $value
}

read_db $::env(EIS_CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_left [check::um [$core xMin]]
set core_bottom [check::um [$core yMin]]
set core_right [check::um [$core xMax]]
set core_top [check::um [$core yMax]]
set utilization_target [check::setting EIS_UTILIZATION]
set revision_b_target [check::setting EIS_REV_B_UTILIZATION]

# FAULTY COPIES
# For the check's own tests: one pin moved to another edge, one pin shifted along its edge by a
# distance in um, or two pins swapped.
if {[info exists ::env(EIS_CHECK_MOVE_PIN)]} {
  lassign $::env(EIS_CHECK_MOVE_PIN) pin side
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set location [expr {$side eq "north" ? [list [check::um $middle] [check::um [$die yMax]]] : [list 0 [check::um [$die yMax]]]}]
  place_pin -pin_name $pin -layer M5 -location $location -pin_size {0.024 0.192} -force_to_die_boundary
  puts "NOTE moved $pin to the $side edge"
}

proc check::pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no pin $name" }
  lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

proc check::place_pin_at {name box x y} {
  place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $x $y] \
    -pin_size [list [check::um [$box getDX]] [check::um [$box getDY]]]
}

proc check::centre {box} {
  list [check::um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [check::um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {[info exists ::env(EIS_CHECK_SHIFT_PIN)]} {
  lassign $::env(EIS_CHECK_SHIFT_PIN) pin distance
  set box [check::pin_box $pin]
  lassign [check::centre $box] x y
  set die [$block getDieArea]
  if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
    set y [expr {$y + $distance}]
  } else {
    set x [expr {$x + $distance}]
  }
  check::place_pin_at $pin $box $x $y
  puts "NOTE shifted $pin by $distance um along its edge"
}

if {[info exists ::env(EIS_CHECK_SWAP_PINS)]} {
  lassign $::env(EIS_CHECK_SWAP_PINS) first second
  set first_box [check::pin_box $first]
  set second_box [check::pin_box $second]
  set first_centre [check::centre $first_box]
  check::place_pin_at $first $first_box {*}[check::centre $second_box]
  check::place_pin_at $second [check::pin_box $second] {*}$first_centre
  puts "NOTE swapped $first and $second"
}

# UTILIZATION
# The specification's figure (architecture, "Area"): the synthesized, scan-inserted netlist's
# standard cells and the macros over the core. That netlist is the floorplan stage's database
# (EIS_CHECK_NETLIST_DB, by default base/2_floorplan.odb beside the checked database's folder),
# read here into a second database; taps and endcaps are left out. The checked database's own
# figure, with the buffers of placement, the tree and the repairs, is printed as a note, as are
# taps and endcaps.
proc check::cell_areas {block} {
  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
      continue
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
    }
  }
  list $cell_area $macro_area $physical_area $cells $slvt_cells
}
set netlist_db [expr {[info exists ::env(EIS_CHECK_NETLIST_DB)] ? $::env(EIS_CHECK_NETLIST_DB) :
  [file join [file dirname $::env(EIS_CHECK_DB)] .. base 2_floorplan.odb]}]
if {![file exists $netlist_db]} { error "the netlist database $netlist_db is missing" }
set netlist [odb::dbDatabase_create]
odb::read_db $netlist $netlist_db
lassign [check::cell_areas [[$netlist getChip] getBlock]] netlist_cell_area netlist_macro_area
lassign [check::cell_areas $block] cell_area macro_area physical_area cells slvt_cells
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($netlist_cell_area + $netlist_macro_area) / $core_area}]
check::result [expr {abs($utilization - $utilization_target) <= 2.0}] utilization \
  [format "%.2f%% (target %s%% within 2 points): netlist cells %.1f um2 and macros %.1f um2 over the core" \
    $utilization $utilization_target $netlist_cell_area $netlist_macro_area]
puts [format "NOTE this database: %.2f%% (cells %.1f um2, %d cells), %.2f%% with taps and endcaps" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $cells \
  [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
check::result [expr {abs($aspect - [check::setting EIS_ASPECT_RATIO]) < 0.01}] aspect_ratio [format "%.3f" $aspect]

# VT MIX
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
check::result [expr {$slvt_share <= 28.0}] slvt_share [format "%.1f%% of %d cells (at most 28%%)" $slvt_share $cells]

# MACROS
# Pins face the channel: m0 and g0 copies mirrored (MY), their partners upright (R0). Profile
# macros along the north edge, banks along the south edge with chroma above luma.
set row [lindex [$block getRows] 0]
set site_width [check::um [[$row getSite] getWidth]]
set row_height [check::um [[$row getSite] getHeight]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check::result [expr {[llength $macros] == 20}] macro_count "[llength $macros] macros"
proc check::index {name letter} {
  if {[regexp "(?:^|\[^A-Za-z0-9\])${letter}(\[01\])(?!\[0-9\])" $name -> index]} { return $index }
  return ""
}
set macro_faults {}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  lassign [list [check::um [$box xMin]] [check::um [$box yMin]] [check::um [$box xMax]] [check::um [$box yMax]]] left bottom right top
  if {$left < $core_left - 1e-6 || $bottom < $core_bottom - 1e-6 || $right > $core_right + 1e-6 || $top > $core_top + 1e-6} {
    lappend macro_faults "$name outside the core"
  }
  set columns [expr {($left - $core_left) / $site_width}]
  set rows [expr {($bottom - $core_bottom) / $row_height}]
  if {abs($columns - round($columns)) > 1e-6 || abs($rows - round($rows)) > 1e-6} { lappend macro_faults "$name off the placement grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend macro_faults "$name not fixed" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other"
    }
  }
  lappend boxes $name $box
  switch $master {
    fakeram7_256x256 { set mirrored [expr {[check::index $name m] eq "0"}] }
    default { set mirrored [expr {[check::index $name g] eq "0"}] }
  }
  set expected [expr {$mirrored ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} { lappend macro_faults "$name is [$inst getOrient], designed $expected" }
  if {$master eq "fakeram7_256x256" && $core_top - $top > 2.16 + 1e-6} { lappend macro_faults "$name is not on the north edge" }
  if {$master eq "fakeram_256x64" && $bottom - $core_bottom > 1e-6} { lappend macro_faults "$name is not on the south edge" }
  set stream [check::index $name s]
  if {$master ne "fakeram7_256x256" && ($stream eq "0") != ($right < ($core_left + $core_right) / 2)} {
    lappend macro_faults "$name is on the wrong side for stream $stream"
  }
}
check::result [expr {![llength $macro_faults]}] macros \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "inside the core, on grid, fixed, no overlap, orientation and edges as designed"}]

# KEEP-OUTS
# Every macro carries a halo of at least 1 um, no row runs under a macro or its halo, and a soft
# blockage lies along each bank column's and profile macro's pin edge.
set keepout_faults {}
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft_boxes [$blockage getBBox] }
}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepout_faults "[$inst getName] has no halo"
    continue
  }
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {[check::um $side] < 1.0} { lappend keepout_faults "[$inst getName] halo below 1 um" }
  }
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + [$halo xMin] : [$box xMin] - [$halo xMin]}]
  set found 0
  foreach soft $soft_boxes {
    if {(abs([$soft xMin] - $pin_x) <= 1 || abs([$soft xMax] - $pin_x) <= 1) && [$soft yMin] <= [$box yMin] && [$soft yMax] >= [$box yMax]} { set found 1 }
  }
  if {!$found} { lappend keepout_faults "[$inst getName] has no soft blockage on its pin edge" }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      lappend keepout_faults "row [$row getName] runs under [$inst getName]"
      break
    }
  }
}
check::result [expr {![llength $keepout_faults]}] keepouts \
  [expr {[llength $keepout_faults] ? [join [lrange $keepout_faults 0 9] "; "] : "[llength $macros] halos, [llength $soft_boxes] soft blockages, rows cut"}]

# PINS
# Sides by interface, and every west and east pin below revision B's top edge (the core height
# scaled by the two utilizations, less 5.4 um).
set revision_b_top [expr {$core_bottom + ($core_top - $core_bottom) * $utilization_target / $revision_b_target - 5.4}]
set die [$block getDieArea]
set pin_faults {}
set sides {west 0 south 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    isp_* { set expected west }
    noc_* { set expected south }
    enc_* { set expected east }
    default { set expected north }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend pin_faults "$name unplaced"
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  if {[$pin_box xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set side east
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } elseif {[$pin_box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  dict incr sides $side
  if {$side ne $expected} { lappend pin_faults "$name on the $side edge, designed $expected" }
  if {$side in {west east} && [check::um [$pin_box yMax]] > $revision_b_top} {
    lappend pin_faults [format "%s at %.2f um, above revision B's limit %.2f um" $name [check::um [$pin_box yMax]] $revision_b_top]
  }
  if {$layer in {M8 M9}} { lappend pin_faults "$name on $layer" }
}
check::result [expr {![llength $pin_faults]}] pin_sides \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] "; "] : "$sides, west and east below [format %.2f $revision_b_top] um"}]

# PINS AGAINST REVISION A
# With revision A's pin table, the core and die keep their width and south edge, every west, south
# and east pin keeps its box and layer, and the north pins keep their layer and order on the
# lowered north edge.
proc check::read_pin_table {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set number {^-?[0-9]+(\.[0-9]+)?$}
  set outline {}
  set pins {}
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set line_number 0
  foreach line $lines {
    incr line_number
    if {$line eq "" || $line eq "name,side,layer,x_min,y_min,x_max,y_max"} continue
    if {[regexp {^# (die|core) (\S+)$} $line -> name values]} {
      set values [split $values ,]
    } elseif {[string match "#*" $line]} {
      continue
    } else {
      set values [lassign [split $line ,] name side layer]
      if {$side ni {west south east north} || $layer eq ""} { error "line $line_number unparsed: $line" }
    }
    if {[llength $values] != 4} { error "line $line_number unparsed: $line" }
    set box {}
    foreach value $values {
      if {![regexp $number $value]} { error "line $line_number unparsed: $line" }
      lappend box [expr {round($value * $dbu)}]
    }
    if {$name in {die core}} {
      dict set outline $name $box
    } else {
      lappend pins [list $name $side $layer {*}$box]
    }
  }
  foreach name {die core} {
    if {![dict exists $outline $name]} { error "no $name line in $path" }
  }
  if {![llength $pins]} { error "no pins in $path" }
  dict create outline $outline pins $pins
}

if {[info exists ::env(EIS_CHECK_REFERENCE_PINS)]} {
  set table_path $::env(EIS_CHECK_REFERENCE_PINS)
  if {[catch {check::read_pin_table $table_path} table]} {
    check::result 0 reference_outline "$table_path: $table"
    check::result 0 reference_pins "no pin table"
  } else {
    set outline_faults {}
    foreach {name box} [list core $core die $die] {
      lassign [dict get $table outline $name] left bottom right
      if {[$box xMin] != $left || [$box xMax] != $right || [$box yMin] != $bottom} {
        lappend outline_faults [format "%s x %.3f-%.3f y from %.3f um, table x %.3f-%.3f y from %.3f um" $name \
          [check::um [$box xMin]] [check::um [$box xMax]] [check::um [$box yMin]] \
          [check::um $left] [check::um $right] [check::um $bottom]]
      }
    }
    check::result [expr {![llength $outline_faults]}] reference_outline \
      [expr {[llength $outline_faults] ? [join $outline_faults "; "] : [format "core width %.3f um and south edge as in %s" [check::um [$core dx]] $table_path]}]

    set reference_faults {}
    set compared {west 0 south 0 east 0 north 0}
    set listed {}
    set north_order {}
    foreach row [dict get $table pins] {
      lassign $row name side layer left bottom right top
      dict set listed $name 1
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || ![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend reference_faults "$name missing or unplaced"
        continue
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set box_layer [[$box getTechLayer] getName]
      if {$side eq "north"} {
        set same [expr {[$box yMax] == [$die yMax]}]
        lappend north_order $name [$box xMin]
      } else {
        set same [expr {[$box xMin] == $left && [$box yMin] == $bottom && [$box xMax] == $right && [$box yMax] == $top}]
      }
      if {!$same || $box_layer ne $layer} {
        lappend reference_faults [format "%s at (%.3f %.3f) %s, table (%.3f %.3f) %s" $name \
          [check::um [$box xMin]] [check::um [$box yMin]] $box_layer [check::um $left] [check::um $bottom] $layer]
      }
      dict incr compared $side
    }

    # North pins in the table's order, each east of the one before.
    set previous ""
    foreach {name x} $north_order {
      if {$previous ne "" && $x <= $previous_x} {
        lappend reference_faults [format "north pin %s at x %.3f um is not east of %s at %.3f um" $name \
          [check::um $x] $previous [check::um $previous_x]]
      }
      set previous $name
      set previous_x $x
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        lappend reference_faults "[$bterm getName] is not in the table"
      }
    }
    check::result [expr {![llength $reference_faults]}] reference_pins \
      [expr {[llength $reference_faults] ? "[llength $reference_faults] pins out of place: [join [lrange $reference_faults 0 9] {; }]" : "$compared as in $table_path, north in order on the lowered edge"}]
  }
}

# ROUTING LAYERS
# Signals on M2 to M7 in the settings, and M8 and M9 only in the supply grid.
set min_layer [check::setting MIN_ROUTING_LAYER]
set max_layer [check::setting MAX_ROUTING_LAYER]
set layer_faults {}
if {$min_layer ne "M2"} { lappend layer_faults "MIN_ROUTING_LAYER is $min_layer" }
if {$max_layer ne "M7"} { lappend layer_faults "MAX_ROUTING_LAYER is $max_layer" }
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} { dict set supply_layers [[$wire getTechLayer] getName] 1 }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
        lappend layer_faults "[$net getName] routed on [$layer getName]"
        break
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} { lappend layer_faults "no supply straps on $layer" }
}
check::result [expr {![llength $layer_faults]}] routing_layers \
  [expr {[llength $layer_faults] ? [join $layer_faults "; "] : "signals $min_layer-$max_layer, supply on [lsort [dict keys $supply_layers]]"}]

# SCAN CHAINS
# Each chain is traced in the database from scan_in[i] through SI and QN, across repair buffers,
# to scan_out[i]. Its flops must share one clock (clk_ring for chain 15, clk_core for the others),
# the order must match the chain file, and every SE must come from scan_en.
proc check::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} { return "" }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc check::is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# The next scan element fed by a net: an SI pin or the scan_out port, found through buffers.
proc check::next_element {net port} {
  set found {}
  set nets [list $net]
  set seen 0
  while {[llength $nets] && [incr seen] < 200} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[check::is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set lengths {}
set chain_file {}
if {[file exists $::env(EIS_CHECK_CHAINS)]} {
  set handle [open $::env(EIS_CHECK_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    dict lappend chain_file [lindex $fields 0] [lindex $fields 2]
  }
  close $handle
} else {
  lappend chain_faults "no chain file $::env(EIS_CHECK_CHAINS)"
}
set chained {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected_clock [expr {$chain == 15 ? "clk_ring" : "clk_core"}]
  set in_port [$block findBTerm scan_in\[$chain\]]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$in_port getNet]
  set order {}
  while 1 {
    set next [check::next_element $net scan_out\[$chain\]]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain breaks after [llength $order] flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} break
    set name [$object getName]
    if {[dict exists $chained $name]} {
      lappend chain_faults "$name is in two chains"
      break
    }
    dict set chained $name $chain
    lappend order $name
    set clock [check::clock_root $object]
    if {$clock ne $expected_clock} { lappend chain_faults "chain $chain: $name is clocked by '$clock'" }
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths [llength $order]
  if {[dict exists $chain_file $chain] && [dict get $chain_file $chain] ne $order} {
    lappend chain_faults "chain $chain differs from the chain file"
  }
}
set core_lengths [lrange $lengths 0 14]
if {[llength $core_lengths] == 15 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend chain_faults "chains 0-14 are not balanced"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set unchained 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $chained [$inst getName]]} { incr unchained }
  set net [[$inst findITerm SE] getNet]
  # Hold repair after global route adds delay cells inside the enable's tree: revision B's r10
  # database had SE pins more than 16 buffers from the port.
  for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal] && [check::is_buffer [$iterm getInst]]} { set driver [$iterm getInst] } }
    set net [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
  }
  if {$net ne $scan_enable} { lappend chain_faults "[$inst getName]/SE does not come from scan_en" }
}
if {$unchained} { lappend chain_faults "$unchained scan flops in no chain" }
check::result [expr {![llength $chain_faults]}] scan_chains \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "16 chains, lengths $lengths, one clock each"}]

if {$check::failures} {
  puts "check_floorplan: $check::failures of the checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
