namespace eval eis {}

# MACRO PATH GROUPS
# A macro output leaves about 550 ps to the next register, so reads and writes are reported as
# their own groups and are not hidden behind the register paths of clk_core.
set macros [get_cells -hier -filter "ref_name =~ fakeram*"]
group_path -name sram_read -from $macros
group_path -name sram_write -to $macros

# TIMING REPAIR
# Both corners are loaded, so repair sees setup at the slow corner and design rules at both. The
# last-gasp passes are skipped: they ran for over ten minutes here without gaining a picosecond.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -skip_last_gasp
detailed_placement
optimize_mirroring
estimate_parasitics -placement
global_connect

# REPORTS
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $reports/3_place_endpoints.rpt
set paths [open $reports/3_place_paths.rpt w]
puts $paths [format "%9s  %-9s %-9s %s" "slack ps" launch capture "startpoint -> endpoint"]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $paths [format "%9.1f  %-9s %-9s %s -> %s" [get_property $path slack] \
    [expr {$launch in {"" NULL} ? "-" : [get_name $launch]}] [expr {$capture in {"" NULL} ? "-" : [get_name $capture]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -corner slow > $reports/3_place_worst.rpt
report_checks -path_delay max -group_path_count 1 -corner fast > $reports/3_place_worst_fast.rpt
set summary [open $reports/3_place_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "setup %s: wns %.1f ps, tns %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
}
close $summary
report_design_area

source $::env(EIS_SCRIPTS)/place_checks.tcl
