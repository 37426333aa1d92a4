namespace eval eis {}

# Cell, place and orientation of every instance, and the pins of every signal and clock net
proc eis::snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  list $cells $nets
}

# LEGALIZATION
# Unchanged cells are locked while the new and resized ones are legalized, so that no routed cell
# moves. New cells keep a site free on each side: a flop pin was left with no access point next to
# a new cell (DRT-1231 in r08).
proc eis::legalize {block cells_before} {
  set_placement_padding -global -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

proc eis::destroy_wire {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { return 0 }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  return 1
}

# REROUTE
# A net is rerouted when its pins changed, or when one of its cells was added, resized or moved.
# Every other net keeps its detailed routing, so that the next extraction reads the same wires
# that the repair was judged on. The router can stop on a pin of an untouched flop with no access
# point (DRT-1231). A router that stops leaves the database without its signal wires (the retry of
# r15 started again from 17,508 violations, as many as the first route of the whole block), so the
# repaired database is written before the route, and each attempt is an openroad session of its
# own (flow/scripts/eco_drt.tcl) that reads it, takes the wires off the nets of every pin named so
# far, routes, places the fillers and writes the result. At most four attempts. Each attempt holds
# the lock file EIS_ROUTE_LOCK, as the route stage does, so that the two revisions' detailed routes
# (35 to 38 GB each) run one at a time on a 48 GB machine. Returns the counts
# of changed cells and rerouted nets and the number of attempts.
proc eis::reroute {block cells_before nets_before reports stem} {
  lassign [eis::snapshot $block] cells_after nets_after
  set changed_cells {}
  dict for {name now} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} { dict set changed_cells $name 1 }
  }
  set reroute {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set reroute $name 1
      continue
    }
    foreach pin $pins {
      if {[dict exists $changed_cells [lindex $pin 0]]} { dict set reroute $name 1; break }
    }
  }
  foreach name [dict keys $reroute] { eis::destroy_wire $block $name }
  global_route -end_incremental -congestion_report_file $reports/${stem}_congestion.rpt
  orfs_write_db $::env(RESULTS_DIR)/6_0_${stem}_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_0_${stem}_grt.sdc

  set nets {}
  for {set attempt 1} {1} {incr attempt} {
    set log_file $::env(LOG_DIR)/6_0_${stem}_route_$attempt.log
    set status [catch {
      exec flock $::env(EIS_ROUTE_LOCK) env EIS_DRT_DB=6_0_${stem}_grt.odb EIS_DRT_SDC=6_0_${stem}_grt.sdc EIS_DRT_NETS=[join $nets "\n"] \
        EIS_DRT_DRC=$reports/${stem}_route_drc.rpt \
        openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit $::env(EIS_SCRIPTS)/eco_drt.tcl \
        >& $log_file
    } message]
    if {!$status} break
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    if {$attempt == 4 || ![string match *DRT-1231* $text]} { error "detailed route attempt $attempt failed, see $log_file: $message" }
    set found {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      # The router prints the database's own name, escapes included.
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend found [[$iterm getNet] getName] }
    }
    if {$found eq {}} { error "detailed route stopped on DRT-1231 without a pin that this stage can read, see $log_file" }
    set nets [lsort -unique [concat $nets $found]]
    utl::warn FLW 940 "route attempt $attempt stopped on DRT-1231, rerouting [join $found {, }] as well"
  }
  list [dict size $changed_cells] [dict size $reroute] $attempt
}
