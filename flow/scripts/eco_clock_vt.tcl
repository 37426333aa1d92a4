# Clock balance by threshold voltage on the routed database, with the final stage's extraction.
# A clock cell swapped from LVT to SLVT keeps its footprint and pins, so no wire changes and the
# extraction stays valid: the balance is judged on the same parasitics as the clock report. It
# only makes cells faster, so it pulls the late tail of the register arrivals in. Each round takes
# the latest register, tries each LVT cell on its clock path as SLVT, and keeps the one swap that
# lowers the register skew most (or, where several registers share the latest arrival, brings that
# register in without lowering the earliest); it stops when no swap on that path does. The skew is
# counted as in the clock report: from the earliest early arrival to the latest late arrival at
# the typical corner, OCV derates included. One corner is loaded, so that no latency mixes corners.
#
# Environment: EIS_VT_DB (routed database), EIS_VT_SPEF (its extraction), EIS_VT_OUT (database
# written), EIS_VT_SUMMARY (summary report), EIS_ECO_CLOCK_VT_GOAL (the skew at which it stops, in
# ps), EIS_ECO_CLOCK_VT_ROUNDS (swaps at most).
namespace eval eis_vt {
  variable root [file normalize [file join [file dirname [info script]] ../..]]
}

if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
set libs $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_TT_nldm_2*]] { read_liberty $file }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} { read_liberty $libs/$macro.lib }
read_db $::env(EIS_VT_DB)
set ::clock_tree_built 1
read_sdc $eis_vt::root/flow/constraints/eis_func.sdc
source $eis_vt::root/flow/scripts/set_rc.tcl
read_spef $::env(EIS_VT_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $::env(EIS_VT_SUMMARY) w]

proc eis_vt::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc eis_vt::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The clock path of a register pin, from its driving cell up to the root, as database instances
proc eis_vt::path {pin} {
  set cells {}
  set inst [eis_vt::driver [[sta::sta_to_db_pin $pin] getNet]]
  while {$inst ne ""} {
    lappend cells $inst
    set input [eis_vt::clock_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set inst [eis_vt::driver [$input getNet]]
  }
  return $cells
}

# REGISTERS
# The clock report's register pins of clk_core: every clock pin but the macros'.
set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend registers $pin
}
if {$registers eq {}} { error "no register clock pins of clk_core" }

proc eis_vt::skew {registers} {
  set early 1e9
  set late -1e9
  set latest ""
  foreach pin $registers {
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {$minimum eq "" || $maximum eq ""} { error "[get_full_name $pin] has no clock arrival" }
    if {$minimum < $early} { set early $minimum }
    if {$maximum > $late} {
      set late $maximum
      set latest $pin
    }
  }
  list [expr {$late - $early}] $early $late $latest
}

# BALANCE
set goal $::env(EIS_ECO_CLOCK_VT_GOAL)
lassign [eis_vt::skew $registers] skew early late latest
puts $summary [format "routed     register skew at typical %.1f ps (early %.1f, late %.1f ps), goal %.1f ps" \
  $skew $early $late $goal]
set swapped {}
for {set round 1} {$round <= $::env(EIS_ECO_CLOCK_VT_ROUNDS) && $skew > $goal} {incr round} {
  set best ""
  set own [get_property $latest arrival_max_rise]
  foreach inst [eis_vt::path $latest] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} continue
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL"} continue
    set slower [$inst getMaster]
    $inst swapMaster $faster
    set trial [eis_vt::skew $registers]
    set moved [get_property $latest arrival_max_rise]
    $inst swapMaster $slower
    # A swap counts if it lowers the skew, or, where several registers share the latest arrival,
    # brings this one in without lowering the earliest arrival.
    lassign $trial trial_skew trial_early
    if {!($trial_skew < $skew - 0.05 ||
          ($trial_skew <= $skew + 0.01 && $trial_early >= $early - 0.05 && $moved < $own - 0.5))} continue
    if {$best eq "" || $trial_skew < [lindex $best 1 0] - 0.05 ||
        ($trial_skew <= [lindex $best 1 0] + 0.05 && $moved < [lindex $best 4])} {
      set best [list $inst $trial $name $faster $moved]
    }
  }
  set kept [expr {$best ne ""}]
  if {$kept} {
    lassign $best inst trial name faster
    $inst swapMaster $faster
    lappend swapped [list [$inst getName] $name [$faster getName] [format %.1f [expr {$skew - [lindex $trial 0]}]]]
    lassign $trial skew early late latest
  }
  if {!$kept} {
    puts $summary "no swap on the clock path of [get_full_name $latest] brings it in"
    break
  }
}
foreach entry $swapped {
  puts $summary [format "swapped    %-48s %s -> %s  skew -%s ps" {*}$entry]
}
lassign [eis_vt::skew $registers] skew early late latest
puts $summary [format "balanced   register skew at typical %.1f ps (early %.1f, late %.1f ps), %d cells swapped" \
  $skew $early $late [llength $swapped]]
close $summary
write_db $::env(EIS_VT_OUT)
