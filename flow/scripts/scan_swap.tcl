namespace eval eis {}

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 901 "scan_en has no port or net to drive the scan enables"
}
set scan_enable [$scan_enable_port getNet]

proc eis::is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Registers reached from a net through combinational cells, or -1 once the cone grows past a
# synchronizer's size.
proc eis::downstream_registers {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[dict size $seen] > 8} { return -1 }
      if {[eis::is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
    if {[llength [$net getBTerms]]} { return -1 }
  }
  return [llength $found]
}

# Registers in the fan-in cone of a net, or -1 once the cone grows past a synchronizer's size.
proc eis::upstream_registers {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} { return -1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[dict size $seen] > 4} { return -1 }
      if {[eis::is_register $inst]} {
        lappend found [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return $found
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes a signal from the other clock, at most beside a reset, and feeds exactly one
# register, the second stage. Capture registers of handshake data also take signals from the other
# clock, but they hold their value (their own output is in their input cone), so they stay scannable.
set first_stages {}
foreach {from to} {clk_ring clk_core clk_core clk_ring} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if {![eis::is_register $inst]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sources [eis::upstream_registers [[$inst findITerm D] getNet]]
    if {$sources == -1 || [llength $sources] > 2 || [$inst getName] in $sources} continue
    if {[eis::downstream_registers [$output getNet]] == 1} {
      dict set first_stages [$inst getName] $from
    }
  }
}

# FLOP SWAP
# DFFHQN and SDFH both drive QN, so the functional connections move over unchanged. The new
# instance keeps the register's name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    if {[regexp {^DFF} $master_name]} { lappend kept [list [$inst getName] $master_name "no scan twin"] }
    continue
  }
  set name [$inst getName]
  if {[dict exists $first_stages $name]} {
    lappend kept [list $name $master_name "synchronizer first stage"]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavor]
  if {$scan_master eq "NULL"} { utl::error FLW 902 "no SDFHx${drive}_$flavor for $name" }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $::env(REPORTS_DIR)/2_scan_swap.rpt w]
puts $report "swapped to SDFH: $swapped"
puts $report "left out of scan: [llength $kept]"
foreach entry [lsort -index 0 $kept] { puts $report "  [join $entry {  }]" }
close $report
utl::info FLW 903 "Scan swap: $swapped flops to SDFH, [llength $kept] left out of scan."
