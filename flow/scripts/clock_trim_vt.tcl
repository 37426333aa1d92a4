# Threshold flavours that the trim may give a clock cell, fastest first (EIS_TRIM_VT, by default
# SLVT LVT). Every flavour of an ASAP7 cell has the same footprint and pins, so a swap keeps the
# routing and its extraction valid.
namespace eval eis_trim {
  variable flavours {}
  foreach vt [expr {[info exists ::env(EIS_TRIM_VT)] ? $::env(EIS_TRIM_VT) : "SLVT LVT"}] {
    if {$vt ni {SLVT LVT RVT}} { error "EIS_TRIM_VT names $vt, not SLVT, LVT or RVT" }
    lappend flavours [string range $vt 0 end-2]
  }
  if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
  variable libraries $::env(PLATFORM_DIR)/lib/NLDM
}

proc eis_trim::read_libraries {tag {corner ""}} {
  variable flavours
  variable libraries
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavour {L SL R} {
    if {$flavour ni $flavours} continue
    foreach file [lsort [glob $libraries/asap7sc7p5t_*_${flavour}VT_${tag}_nldm_2*]] { read_liberty {*}$option $file }
  }
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} { read_liberty {*}$option $libraries/$macro.lib }
}

# The cell layouts of a flavour that the routed database does not hold yet
proc eis_trim::read_layouts {} {
  variable flavours
  set lef_folder $::env(PLATFORM_DIR)/lef
  set held [lmap library [[ord::get_db] getLibs] { $library getName }]
  foreach flavour $flavours {
    if {"asap7sc7p5t_28_${flavour}_1x_220121a" ni $held} {
      read_lef -library $lef_folder/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
  }
}

# The master one flavour faster or slower than a cell's, or "" where there is none
proc eis_trim::flavour_step {inst direction} {
  variable flavours
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [[$inst getMaster] getName] -> stem flavour]} { return "" }
  set index [lsearch -exact $flavours $flavour]
  if {$index < 0} { return "" }
  incr index [expr {$direction eq "faster" ? -1 : 1}]
  if {$index < 0 || $index >= [llength $flavours]} { return "" }
  set master [[ord::get_db] findMaster $stem[lindex $flavours $index]]
  expr {$master eq "NULL" ? "" : $master}
}

# CLOCK-PIN SLEW OF AN OPTION
# The data of the trim's plan (flow/scripts/clock_trim_data.tcl) gives each flavour of a clock cell
# the worst slew at typical of the clock pins that it moves. eis_trim::read_option_slews reads
# them; eis_trim::slew_allowed then refuses a flavour over EIS_TRIM_OPTION_SLEW, the plan's own
# limit (OPTION_SLEW in flow/scripts/clock_trim_plan.py), unless it is the cell's least.
proc eis_trim::read_option_slews {path} {
  variable option_slews
  variable option_limit
  if {![info exists ::env(EIS_TRIM_OPTION_SLEW)]} { error "EIS_TRIM_OPTION_SLEW is not set" }
  set option_limit $::env(EIS_TRIM_OPTION_SLEW)
  set option_slews {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] ne "cell"} continue
    foreach option [lindex $line 3] {
      if {[llength $option] != 4} { error "$path: an option of [lindex $line 1] has no slew: $option" }
      dict set option_slews [lindex $line 1] [lindex $option 0] [lindex $option 3]
    }
  }
  close $channel
  if {$option_slews eq {}} { error "$path gives no option slew" }
}
proc eis_trim::slew_allowed {inst master} {
  variable option_slews
  variable option_limit
  set name [$inst getName]
  if {![dict exists $option_slews $name]} { return 1 }
  set options [dict get $option_slews $name]
  if {![dict exists $options [$master getName]]} { return 0 }
  set slew [dict get $options [$master getName]]
  expr {$slew <= $option_limit || $slew <= [tcl::mathfunc::min {*}[dict values $options]]}
}
