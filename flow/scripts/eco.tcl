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
  if {[sta::max_slew_violation_count] > 0} { lappend misses "slew" }
  if {$misses eq {}} {
    puts $summary "result: nothing to repair"
    close $summary
    puts [read [set channel [open $reports/${stem}_summary.rpt]]][close $channel]
    return
  }
  puts $summary "misses: [join $misses {, }]"
}

# REPAIR
lassign [eis::snapshot $block] cells_before nets_before
remove_fillers
global_route -start_incremental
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
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} continue
    incr sized [eis::size_up [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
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
