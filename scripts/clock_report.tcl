namespace eval clock_report {
  variable root [file normalize [file join [file dirname [info script]] ..]]
  variable limit [expr {[info exists ::env(EIS_CLOCK_SLEW_LIMIT)] ? $::env(EIS_CLOCK_SLEW_LIMIT) : 60}]
  variable skew_budget [expr {[info exists ::env(EIS_CLOCK_SKEW_BUDGET)] ? $::env(EIS_CLOCK_SKEW_BUDGET) : 60}]
}

# CORNERS
# One corner is loaded in each session, so that no latency mixes corners. Without EIS_CLOCK_CORNER,
# the script runs itself once for each corner and fails if either session fails.
if {![info exists ::env(EIS_CLOCK_CORNER)]} {
  set status 0
  foreach corner {typical slow} {
    set ::env(EIS_CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} { set status 1 }
  }
  puts [expr {$status ? "FAIL clock report" : "PASS clock report"}]
  exit $status
}

proc clock_report::run {} {
  variable root
  variable limit
  variable skew_budget
  set corner $::env(EIS_CLOCK_CORNER)
  set corner_tag [dict get {typical TT slow SS fast FF} $corner]
  if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
  set libs $::env(PLATFORM_DIR)/lib/NLDM

  # LIBRARIES AND LAYOUT
  foreach vt {LVT SLVT RVT} {
    foreach file [glob $libs/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*] { read_liberty $file }
  }
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} { read_liberty $libs/$macro.lib }
  read_db $::env(EIS_CLOCK_DB)
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(EIS_CLOCK_SDC)] ? $::env(EIS_CLOCK_SDC) : "$root/flow/constraints/eis_func.sdc"}]
  source $root/flow/scripts/set_rc.tcl
  if {[info exists ::env(EIS_CLOCK_SPEF)]} {
    read_spef $::env(EIS_CLOCK_SPEF)
  } elseif {[info exists ::env(EIS_CLOCK_GLOBAL_ROUTE)]} {
    # Global route's guides, read from the database (5_1_grt.odb), for judging a tree before the
    # detailed route.
    if {![grt::have_routes]} { error "$::env(EIS_CLOCK_DB) holds no global route" }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }

  # FAULT
  # A chain of buffers in front of one leaf driver stands for a skewed tree. The value 'busiest'
  # takes the leaf driver of clk_core's register tree that clocks the most flip-flops; a named leaf
  # must clock at least one, since a leaf with only a dummy load (clkload*) moves no register.
  if {[info exists ::env(EIS_CLOCK_FAULT_LEAF)]} {
    set leaf_name $::env(EIS_CLOCK_FAULT_LEAF)
    set most 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                    [[ord::get_db_block] getInsts]] {
      set name [$inst getName]
      if {$leaf_name eq "busiest" ? ![string match clkbuf_leaf_*_clk_core_regs $name] : $name ne $leaf_name} continue
      set count 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[regexp {^(ASYNC_)?(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr count }
      }
      if {$count > $most} {
        set most $count
        set chosen $name
      }
    }
    if {$most == 0} { error "fault leaf $leaf_name clocks no flip-flop" }
    puts "fault: six BUFx2_ASAP7_75t_L in front of $chosen, which clocks $most flip-flops"
    set pin [get_pins $chosen/A]
    for {set stage 0} {$stage < 6} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name clock_fault_$stage -net_name clock_fault_net_$stage
    }
  }

  # ARRIVALS AND SLEW AT CLOCK PINS
  set failures 0
  set worst_slew 0.0
  set worst_pin ""
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach kind {register macro} {
      set early {}
      set late {}
      set middle {}
      foreach pin [all_registers -clock $name -clock_pins] {
        set macro [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
        if {$macro != ($kind eq "macro")} continue
        set minimum [get_property $pin arrival_min_rise]
        set maximum [get_property $pin arrival_max_rise]
        if {$minimum eq "" || $maximum eq ""} continue
        lappend early $minimum
        lappend late $maximum
        lappend middle [expr {($minimum + $maximum) / 2}]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
      }
      if {$middle eq {}} continue
      set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
      puts [format "%-7s %-8s %-8s pins %6d  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps" \
        $corner $name $kind [llength $middle] [tcl::mathfunc::min {*}$early] $mean \
        [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
      if {$kind eq "register"} {
        set register_mean($name) $mean
        set register_skew($name) [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
      }
      if {$kind eq "macro" && [info exists register_mean($name)]} {
        puts [format "%-7s %-8s macro mean minus register mean %+.1f ps" $corner $name \
          [expr {$mean - $register_mean($name)}]]
      }
    }
  }
  report_clock_skew -setup

  # CHECKS
  # A tree that is not built, or a clock that reaches no register, fails the report.
  set clock_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { incr clock_buffers }
  }
  puts [format "%-7s clock buffers %d" $corner $clock_buffers]
  if {$clock_buffers == 0 || $worst_pin eq ""} {
    puts "FAIL $corner: no built clock tree"
    incr failures
  }
  # The register skew budget holds for the routed tree at the typical corner. The tree step's
  # placement estimate only reports it.
  if {$corner eq "typical" && [info exists register_skew(clk_core)]} {
    set routed [info exists ::env(EIS_CLOCK_SPEF)]
    set skew_verdict [expr {!$routed ? "NOTE" : $register_skew(clk_core) <= $skew_budget ? "PASS" : "FAIL"}]
    puts [format "%s %-7s clk_core register skew %.1f ps (budget %s ps at typical, routed)" $skew_verdict \
      $corner $register_skew(clk_core) $skew_budget]
    if {$skew_verdict eq "FAIL"} { incr failures }
  } elseif {$corner eq "typical"} {
    puts "FAIL $corner: no register skew for clk_core"
    incr failures
  }
  set verdict [expr {$corner ne "typical" || $worst_slew <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %-7s worst clock-pin slew %.1f ps at %s (limit %s ps at typical)" $verdict $corner \
    $worst_slew $worst_pin $limit]
  if {$verdict eq "FAIL"} { incr failures }
  return $failures
}

if {[catch {clock_report::run} failures]} {
  puts "FAIL $::env(EIS_CLOCK_CORNER): $failures"
  exit 1
}
exit [expr {$failures > 0}]
