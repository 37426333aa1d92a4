namespace eval eis {}

if {$::env(EIS_GRT_BALANCE)} { source $::env(EIS_SCRIPTS)/grt_balance.tcl }

# TIMING AFTER GLOBAL ROUTE
# Parasitics are estimated from the global routes (estimate_parasitics -global_routing in the stock step).
set reports $::env(REPORTS_DIR)
set summary [open $reports/5_grt_summary.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-4s setup wns %8.1f ps  tns %10.1f ps  hold wns %7.1f ps  tns %8.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_checks -path_delay max -group_path_count 1 -corner slow > $reports/5_grt_worst_setup.rpt
report_checks -path_delay min -group_path_count 1 -corner fast > $reports/5_grt_worst_hold.rpt

# CONGESTION MAP
# The global router's usage of each gcell, from which the stage's congestion picture is drawn.
if {[catch {gui::dump_heatmap Routing $reports/5_grt_congestion.csv} message]} {
  puts "congestion map not written: $message"
}

# SIZE
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
      || [string match TAPCELL* [$master getName]]} continue
  incr cells
}
puts $summary "standard cells (no taps): $cells, instances: [llength [$block getInsts]]"
close $summary
report_design_area
puts [read [set channel [open $reports/5_grt_summary.rpt]]][close $channel]
