namespace eval eis {}

set block [ord::get_db_block]
set failures {}

# PLACEMENT
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# MACROS
# Every macro lies inside the core, on the row and site grid, fixed, and clear of every other macro.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend failures "$name is off the placement grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend macro_boxes $name $box
}

# SUPPLIES
# Every supply pin is on a supply net, and each supply net reaches every instance through the grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}

# CONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} { lappend failures "check_setup: $setup_report" }

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
  utl::error FLW 961 "[llength $failures] placement checks failed."
}

# CONSTRAINT NAMES
# Each mode's SDC is read once more with every query made strict, so a name that matches nothing
# stops the stage. This comes last because it replaces the session's constraints.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::eis::loose_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::eis::loose_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} { error "COMMAND $args matches nothing" }
    return $found
  }]
}
foreach sdc [list $::env(EIS_FUNC_SDC_FILE) $::env(EIS_SHIFT_SDC_FILE) $::env(EIS_SDC_FILE)] {
  if {[catch {read_sdc $sdc} message]} { utl::error FLW 962 "[file tail $sdc]: $message" }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::eis::loose_$command ::$command
}
utl::info FLW 963 "Placement checks passed: placement, macros, supplies, constrained endpoints, constraint names."
