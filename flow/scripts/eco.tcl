namespace eval eis {}

# Closing stage on the routed database: repair with extracted parasitics at the three corners,
# reroute only the nets that the repair touched, and write the result as 6_1_fill.odb of this
# flow variant, whose final report extracts again. The stage runs this script twice: round 1
# (EIS_ECO_STEM = eco) on the final stage's database, and round 2 (eco2) on round 1's result and
# its extraction. Round 2 repairs only if that extraction still misses setup, hold or the slew
# limit (EIS_ECO_ONLY_FAILING = 1), and says which in the last line of its summary.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(EIS_SCRIPTS)/eco_route.tcl
load_design $::env(EIS_ECO_DB) $::env(EIS_ECO_SDC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set stem [expr {[info exists ::env(EIS_ECO_STEM)] ? $::env(EIS_ECO_STEM) : "eco"}]
set summary [open $reports/${stem}_summary.rpt w]

proc eis::timing_line {channel label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-10s %-4s setup wns %8.1f ps  tns %10.1f ps  hold wns %7.1f ps  tns %8.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $channel [format "%-10s slew violations %d  capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $channel
}

# PORT REGISTERS
# The specification holds every port register's clock arrival to 5% of the period (42.1 ps) from
# the port registers' mean at each corner. After revision A's closing stage in r19, sign-off found
# u_profile/g_stream[0].left_row[11][12] (the first register of a scan chain, fed by its scan_in
# port) 45.2 ps before that mean at SS, and 20.4 ps before it at TT: its branch behind the clock
# gate is wire-heavy and slows less from TT to SS than the mean does. The tree step mends only late
# port registers, on placement parasitics. Here a register more than 30 ps (12 ps inside the limit)
# before the mean at the slow corner, timed on the extraction, gets a clock buffer of its own in
# front of its clock pin (about 17 ps at SS), one more per round while still early, at most three.
# The tolerance is set here, not in the settings: revision B's stages read all of revision A's
# settings file, and a change there would rebuild revision B from synthesis.
set ::eis::port_tolerance 30.0
source $::env(EIS_SCRIPTS)/cts_port_registers.tcl
set ::eis::port_skip {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode}
proc eis::port_register_offsets {} {
  # The arrival property gives the latest arrival over the loaded corners, the slow corner's.
  set block [ord::get_db_block]
  set pins {}
  foreach inst [eis::clock_port_registers $block clk_core $::eis::port_skip] {
    set arrival [eis::clock_arrival [$inst findITerm CLK]]
    if {$arrival ne ""} { lappend pins [list $inst $arrival] }
  }
  if {$pins eq {}} { error "no port register of clk_core has a clock arrival" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $pins { lindex $entry 1 }]] / [llength $pins]}]
  lmap entry $pins { list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}] }
}
proc eis::early_port_registers {} {
  set early {}
  foreach entry [eis::port_register_offsets] {
    if {[lindex $entry 1] < -$::eis::port_tolerance} { lappend early $entry }
  }
  return $early
}
proc eis::delay_port_registers {block summary} {
  set offsets [lsort -real -index 1 [eis::port_register_offsets]]
  puts $summary [format "port registers of clk_core at slow: %d, from %+.1f to %+.1f ps of their mean, tolerance %.1f ps" \
    [llength $offsets] [lindex $offsets 0 1] [lindex $offsets end 1] $::eis::port_tolerance]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  for {set round 1} {$round <= 3} {incr round} {
    set early [eis::early_port_registers]
    if {$early eq {}} break
    foreach entry $early {
      lassign $entry inst offset
      set clock_pin [$inst findITerm CLK]
      set feed [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $master clkbuf_port_eco_[$inst getId]_$round]
      set net [odb::dbNet_create $block clknet_port_eco_[$inst getId]_$round]
      $net setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts $summary [format "port register %s at %+.1f ps: %s in front of its clock pin" \
        [$inst getName] $offset [$buffer getName]]
    }
  }
  set offsets [lsort -real -index 1 [eis::port_register_offsets]]
  puts $summary [format "port registers of clk_core at slow after the buffers: from %+.1f to %+.1f ps of their mean" \
    [lindex $offsets 0 1] [lindex $offsets end 1]]
  foreach entry [eis::early_port_registers] {
    puts $summary [format "port register %s still at %+.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
  }
}

# CONSTRAINTS AND PARASITICS
# The extraction of the database that this step starts from is read for each corner. extract_parasitics is not run here, because
# it drops the router's patches from the database that this step writes.
set ::clock_tree_built 1
source $::env(EIS_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EIS_ECO_SPEF)
}
eis::timing_line $summary "routed"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  > $reports/${stem}_before_setup.rpt
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -group_path_count 5 -corner $corner > $reports/${stem}_before_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $reports/${stem}_before_electrical.rpt

# Round 2 stops here when the extraction of round 1 meets setup and hold at every corner and the
# library's slew limit (320 ps, the specification's) everywhere.
if {[info exists ::env(EIS_ECO_ONLY_FAILING)] && $::env(EIS_ECO_ONLY_FAILING)} {
  set misses {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0} { lappend misses "setup $corner" }
    if {[sta::worst_slack_scene $scene min] < 0} { lappend misses "hold $corner" }
  }
  # Round 1 wrote its repair's tighter limit (320 ps less the margin) into the constraints that
  # this round reads. Judged against that, three pins between 288 and 320 ps started a second round
  # on revision A in r19, which sign-off had not counted over the limit.
  set_max_transition 320 [current_design]
  if {[sta::max_slew_violation_count] > 0} { lappend misses "slew" }
  if {[eis::early_port_registers] ne {}} { lappend misses "port registers" }
  if {$misses eq {}} {
    puts $summary "result: nothing to repair"
    close $summary
    puts [read [set channel [open $reports/${stem}_summary.rpt]]][close $channel]
    exit 0
  }
  puts $summary "misses: [join $misses {, }]"
}

# REPAIR
lassign [eis::snapshot $block] cells_before nets_before
remove_fillers
global_route -start_incremental
eis::delay_port_registers $block $summary
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(EIS_ECO_SLEW_MARGIN) -verbose

# SLEW ON ROUTED WIRES
# repair_design judges new and changed nets without wire, and left a 42 um net of an AO21x1 at
# 324 ps (r14). Every pin over the limit less the margin, as timed with the extraction, gets its
# driver one size up, for up to three rounds.
set_max_transition [expr {320 * (1 - $::env(EIS_ECO_SLEW_MARGIN) / 100.0)}] [current_design]
proc eis::slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}
proc eis::size_up {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem size fraction suffix library]} { return 0 }
  for {set larger [expr {$size + 1}]} {$larger <= 24} {incr larger} {
    foreach candidate [list $stem$larger$suffix$library $stem${larger}f$library] {
      if {[get_lib_cells -quiet */$candidate] ne ""} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$candidate] 0]
        return 1
      }
    }
  }
  return 0
}
for {set round 1} {$round <= 3} {incr round} {
  set sized 0
  foreach pin [eis::slew_violators] {
    # An output port is named as a port, not a pin (noc_araddr[12] at 324 ps behind its BUFx2 in
    # r20), so its net is found through the block terminal.
    set bterm [$block findBTerm $pin]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } elseif {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      error "slew violator $pin is neither a port nor a pin of the block"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    incr sized [eis::size_up $driver]
  }
  puts $summary "slew round $round: $sized drivers sized up"
  if {$sized == 0} break
}
eis::timing_line $summary "design"

# A pin swap or a cloned gate changes the pins of a routed net, and the net then loses its
# extraction: the repair times it as a wire of no length until the next extraction. In r18 a swap on
# an OA211x2 took the 54-sink net u_profile/net9205 off its extracted 71 ps of wire delay, so that
# the path from u_profile/a_valid into a profile macro's wd_in[195] was judged at more than +15 ps
# and came out of the route at -9.1 ps. The repair here resizes, swaps threshold voltage and adds
# buffers only.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(EIS_ECO_HOLD_MARGIN) -setup_margin $::env(EIS_ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -verbose
set_dont_use $delay_cells
eis::timing_line $summary "hold"
repair_timing -setup -setup_margin $::env(EIS_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
eis::timing_line $summary "setup"

# LEGALIZATION AND REROUTE
eis::legalize $block $cells_before
eis::timing_line $summary "legalized"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  > $reports/${stem}_after_setup.rpt
# The route, the fillers and the result (6_1_fill.odb) come from the sessions that eis::reroute
# starts.
lassign [eis::reroute $block $cells_before $nets_before $reports $stem] changed rerouted attempts
puts $summary "changed instances $changed, rerouted nets $rerouted, detailed route attempts $attempts"
puts $summary "result: repaired"

# RESULT
# Timing after the change comes from the final report of this variant, which extracts again.
close $summary
puts [read [set channel [open $reports/eco_summary.rpt]]][close $channel]
