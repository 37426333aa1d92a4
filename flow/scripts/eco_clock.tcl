namespace eval eis {}

# Clock balance on the routed database, with the final stage's extraction. The tree step balances
# with placement parasitics, and after routing its leaves had moved by -57 to +24 ps against that
# estimate at the slow corner (r11), from -50 to +2 ps between whole gated subtrees. Global-route
# parasitics still left 7.6 ps of deviation per leaf, so the tree is balanced here on the extracted
# wires, first whole gated subtrees at their clock gate, then leaf drivers: a late one skips the
# buffer above it, and an early one gets a buffer in front. The target is the late side of the
# register arrivals, since most groups can only be delayed.
#
# EIS_ECO_CLOCK_BALANCE = vt balances by threshold voltage instead (flow/scripts/eco_clock_vt.tcl):
# no cell is added and no wire changes, so the extraction passes on unchanged. It runs in a session
# of its own with the typical corner alone.
if {$::env(EIS_ECO_CLOCK_BALANCE) eq "vt"} {
  set eco_db [file join $::env(RESULTS_DIR) $::env(EIS_ECO_DB)]
  exec env EIS_VT_DB=$eco_db EIS_VT_SPEF=$::env(EIS_ECO_SPEF) EIS_VT_OUT=$::env(RESULTS_DIR)/6_0_clock.odb \
    EIS_VT_SUMMARY=$::env(REPORTS_DIR)/eco_clock_summary.rpt \
    openroad -no_init -no_splash -exit $::env(EIS_SCRIPTS)/eco_clock_vt.tcl >@ stdout 2>@ stderr
  file copy -force $::env(EIS_ECO_SPEF) $::env(RESULTS_DIR)/6_0_clock.spef
  puts [read [set channel [open $::env(REPORTS_DIR)/eco_clock_summary.rpt]]][close $channel]
  exit 0
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(EIS_SCRIPTS)/eco_route.tcl
load_design $::env(EIS_ECO_DB) $::env(EIS_ECO_SDC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set summary [open $reports/eco_clock_summary.rpt w]

# With the balance switched off, the routed database and its extraction pass through unchanged.
if {!$::env(EIS_ECO_CLOCK_BALANCE)} {
  puts $summary "clock balance switched off (EIS_ECO_CLOCK_BALANCE = 0)"
  close $summary
  orfs_write_db $::env(RESULTS_DIR)/6_0_clock.odb
  file copy -force $::env(EIS_ECO_SPEF) $::env(RESULTS_DIR)/6_0_clock.spef
  exit 0
}

set ::clock_tree_built 1
source $::env(EIS_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EIS_ECO_SPEF)
}

# CLOCK GROUPS
# Every register and macro clock pin of clk_core, grouped by the cell that drives its net (a leaf
# buffer, a clock gate or a macro's branch buffer), with the clock gate above each group.
proc eis::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc eis::clock_groups {} {
  set groups {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
    }
    if {$driver eq ""} continue
    dict lappend groups $driver [get_full_name $pin]
  }
  return $groups
}

proc eis::arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$count ? $total / $count : ""}
}

# The clock gate whose subtree holds a cell, or "" on the free register tree
proc eis::gate_above {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set driver ""
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set inst $driver
  }
}

proc eis::distribution {label groups} {
  set all {}
  dict for {driver pins} $groups {
    foreach name $pins {
      if {[string match fakeram* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} continue
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival ne ""} { lappend all $arrival }
    }
  }
  set all [lsort -real $all]
  set count [llength $all]
  format "%-10s registers %d  late arrival at slow min %.1f  10%% %.1f  median %.1f  90%% %.1f  max %.1f ps" $label \
    $count [lindex $all 0] [lindex $all [expr {$count / 10}]] [lindex $all [expr {$count / 2}]] \
    [lindex $all [expr {$count * 9 / 10}]] [lindex $all end]
}

# DELAY BUFFERS
# New nets have no extracted wire until the next extraction. They are short, so the buffer's delay
# is taken from the cell alone.
set ::buffer_count 0
proc eis::insert_before {block iterm master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set feed [$iterm getNet]
  set name [incr ::buffer_count]
  set buffer [odb::dbInst_create $block $master clkbuf_eco_$name]
  set net [odb::dbNet_create $block clknet_eco_$name]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc eis::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {A CLK} && [$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

set groups [eis::clock_groups]
puts $summary [eis::distribution "routed" $groups]
set group_arrival {}
set gate_pins {}
dict for {driver pins} $groups {
  dict set group_arrival $driver [eis::arrival $pins]
  set gate [eis::gate_above [$block findInst $driver]]
  if {[string match ICG* [[[$block findInst $driver] getMaster] getName]]} { set gate $driver }
  if {$gate ne ""} { dict lappend gate_pins $gate {*}$pins }
}

# TARGET
# The mean of the group at which the latest share of the registers begins, so that only that late
# tail has to be made earlier.
set weighted {}
dict for {driver pins} $groups {
  if {[string match clkbuf_sram_* $driver]} continue
  lappend weighted [list [dict get $group_arrival $driver] [llength $pins]]
}
set weighted [lsort -real -decreasing -index 0 $weighted]
set total 0
foreach entry $weighted { incr total [lindex $entry 1] }
set seen 0
foreach entry $weighted {
  incr seen [lindex $entry 1]
  if {$seen >= $total * $::env(EIS_ECO_CLOCK_TARGET_SHARE)} { set target [lindex $entry 0]; break }
}
puts $summary [format "target %.1f ps at the slow corner" $target]

# GATED SUBTREES, THEN LEAVES
# Each round moves every group that is off the target by more than half a stage: a late one is
# fed from the net above its driving buffer, which saves that buffer, and an early one gets one
# BUFx2 in front. The arrivals are timed again before the next round.
proc eis::bypass {inst} {
  set input [eis::clock_input $inst]
  if {$input eq ""} { return {} }
  set net [$input getNet]
  set parent ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
  }
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} { return {} }
  set upper [[eis::clock_input $parent] getNet]
  $input disconnect
  $input connect $upper
  list $input $net $parent
}

# The incremental global route starts before the first edit, so that it sees every net that the
# balance adds or changes.
lassign [eis::snapshot $block] cells_before nets_before
remove_fillers
global_route -start_incremental
set stage 23.5
set inserted 0
set bypassed 0
set emptied {}
foreach level {gate leaf} {
  for {set round 1} {$round <= $::env(EIS_ECO_CLOCK_ROUNDS)} {incr round} {
    set delayed {}
    set skips {}
    set candidates [expr {$level eq "gate" ? $gate_pins : $groups}]
    dict for {name pins} $candidates {
      set inst [$block findInst $name]
      if {$level eq "leaf" && ![string match clkbuf_* $name]} continue
      set offset [expr {[eis::arrival $pins] - $target}]
      if {$offset > 0.75 * $stage} {
        set skip [eis::bypass $inst]
        if {$skip ne {}} { lappend skips [list $name {*}$skip] }
      } elseif {$offset < -0.5 * $stage} {
        set input [eis::clock_input $inst]
        if {$input eq ""} continue
        lappend delayed [eis::insert_before $block $input BUFx2_ASAP7_75t_L]
      }
    }
    if {$delayed eq {} && $skips eq {}} break

    # A skip that leaves its group more than a stage and a half early is taken back, since one
    # buffer in the next round would not mend it; in the last round, more than half a stage.
    set allowed [expr {$round == $::env(EIS_ECO_CLOCK_ROUNDS) ? 0.5 * $stage : 1.5 * $stage}]
    set skipped 0
    foreach entry $skips {
      lassign $entry name input net parent
      if {[eis::arrival [dict get $candidates $name]] - $target < -$allowed} {
        $input disconnect
        $input connect $net
      } else {
        incr skipped
        lappend emptied $parent
      }
    }
    incr inserted [llength $delayed]
    incr bypassed $skipped
    set delays {}
    foreach buffer $delayed {
      set in [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
      set out [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
      if {$in ne "" && $out ne ""} { lappend delays [expr {$out - $in}] }
    }
    if {$delays ne {}} { set stage [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] }
    puts $summary [format "%-5s round %d: %d buffers in front, %d buffers skipped, stage %.1f ps" \
      $level $round [llength $delayed] $skipped $stage]
    puts $summary [eis::distribution "  after" $groups]
    flush $summary
  }
}

# Buffers that a skip left without loads are taken out.
set removed 0
foreach parent [lsort -unique $emptied] {
  set output [eis::output_net $parent]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $output
    incr removed
  }
}
puts $summary "clock buffers inserted $inserted, skipped $bypassed, removed $removed"

# LEGALIZATION AND ROUTE
eis::legalize $block $cells_before
lassign [eis::reroute $block $cells_before $nets_before $reports eco_clock] changed rerouted attempts
puts $summary "changed instances $changed, rerouted nets $rerouted, detailed route attempts $attempts"
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_0_clock.odb

# EXTRACTION
# The repair that follows reads these parasitics. The database is written first, because
# extraction drops the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_clock.spef
close $summary
puts [read [set channel [open $reports/eco_clock_summary.rpt]]][close $channel]
