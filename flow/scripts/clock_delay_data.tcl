# One corner in each session, as at sign-off. TT writes every register's clock arrivals and clock
# path, FF the hold slack at its inputs, and SS the setup slack of the paths that it launches.
set root [file normalize [file join [file dirname [info script]] ../..]]
set corner $::env(EIS_DELAY_CORNER)
if {$corner ni {SS TT FF}} { error "EIS_DELAY_CORNER is $corner, not SS, TT or FF" }
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] { read_liberty $file }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} { read_liberty $libs/$macro.lib }
read_db $::env(EIS_DELAY_DB)

# The extraction is read ahead of the constraints, since the port references take the mean clock
# arrival when the constraints are read. The hold data keeps scan_en free, so that the scan hops
# are timed with the functional paths.
source $root/flow/scripts/set_rc.tcl
read_spef $::env(EIS_DELAY_SPEF)
set ::clock_tree_built 1
read_sdc $root/flow/constraints/eis_func.sdc
if {$corner eq "SS"} { set_case_analysis 0 [get_ports scan_en] }

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set block [ord::get_db_block]
set table [open $::env(EIS_DELAY_TABLE) w]

# ARRIVALS AND CLOCK PATHS
if {$corner eq "TT"} {
  set count 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set macro [string match fakeram* [[[$iterm getInst] getMaster] getName]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "[get_full_name $pin] has no clock arrival" }
    set path {}
    set inst [driver [$iterm getNet]]
    while {$inst ne ""} {
      lappend path [$inst getName]
      set input [clock_input $inst]
      if {$input eq "" || [$input getNet] eq "NULL"} break
      set inst [driver [$input getNet]]
    }
    puts $table "[[$iterm getInst] getName] $macro [format %.2f $early] [format %.2f $late] [join $path { }]"
    incr count
  }
  if {$count == 0} { error "no register clock pins of clk_core" }

  # The cell and the input slew of every clock cell on those paths, since a buffer in front of a
  # slow edge or of an SLVT cell delays by much more than one in front of an LVT cell on a sharp one.
  set cells [open $::env(EIS_DELAY_CELLS) w]
  foreach inst [$block getInsts] {
    set input [clock_input $inst]
    if {[regexp {^(ASYNC_)?(DFF|SDF)|^fakeram} [[$inst getMaster] getName]]} continue
    if {$input eq "" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
    puts $cells "[$inst getName] [[$inst getMaster] getName] [format %.2f [get_property $pin slew_max]]"
  }
  close $cells
}

# SLACK
# Registers and clock gates: hold at their inputs (FF), setup through their outputs (SS).
if {$corner in {FF SS}} {
  set kind [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
  set direction [expr {$corner eq "FF" ? "input" : "output"}]
  set count 0
  foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name =~ ICG*"]] {
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK" || [get_property $pin direction] ne $direction} continue
      set slack [get_property $pin $kind]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst eq ""} continue
    puts $table "[[sta::sta_to_db_inst $cell] getName] [format %.2f $worst]"
    incr count
  }
  if {$count == 0} { error "no registers with $kind" }
}
close $table
