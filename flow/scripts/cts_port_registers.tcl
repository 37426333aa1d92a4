namespace eval eis {}

# PORT REGISTERS
# Port budgets count from the mean clock arrival at the registers, and the specification holds each
# port register to 5% of the period from that mean at every corner. The tree clocked the ISP tap
# registers on the west edge up to 124 ps after the mean at the slow corner (run r07): their leaf
# buffers hang on a level-5 net that spans 125 um. Late port registers are therefore taken off the
# tree, grouped by place, and clocked through a branch of their own from the top of the register
# tree, one buffer every 40 um and more near the group until it is no longer early. Taps lower in
# the tree were tried first, and the added load moved their other registers by up to 20 ps.

proc eis::sequential {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}

# Registers reached from a data port through logic alone
proc eis::port_registers {block skip} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen {}
    while {$pending ne {}} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[[$inst getMaster] isBlock]} continue
        if {[eis::sequential $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net isSpecial]} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend pending $other_net }
        }
      }
    }
  }
  dict values $found
}

proc eis::clock_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return "" }
  get_property $pin arrival_max_rise
}

proc eis::mean_clock_arrival {block clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$total / $count}
}

# Tree buffers from the leaf up to the root, each with its input iterm
proc eis::tree_path {net} {
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    lappend path $input
    set net [$input getNet]
  }
  return $path
}

proc eis::clock_port_registers {block clock skip} {
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] { dict set clocked [[sta::sta_to_db_inst $cell] getName] 1 }
  lmap inst [eis::port_registers $block $skip] {
    expr {[dict exists $clocked [$inst getName]] ? $inst : [continue]}
  }
}

proc eis::place_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc eis::group_arrival {members} {
  set total 0.0
  foreach inst $members { set total [expr {$total + [eis::clock_arrival [$inst findITerm CLK]]}] }
  expr {$total / [llength $members]}
}

proc eis::balance_port_registers {block clock skip tolerance summary} {
  set mean [eis::mean_clock_arrival $block $clock]
  set late {}
  foreach inst [eis::clock_port_registers $block $clock $skip] {
    set arrival [eis::clock_arrival [$inst findITerm CLK]]
    if {$arrival ne "" && $arrival - $mean > $tolerance} { lappend late $inst }
  }
  puts $summary [format "port registers: mean %s arrival %.1f ps, %d port registers later than %+.1f ps" \
    $clock $mean [llength $late] $tolerance]
  if {$late eq {}} return

  # Groups within 30 um of their first member, under the same top. The top is the input of the
  # highest tree buffer above the register, so a gated register stays behind its gate.
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst $late {
    set top ""
    foreach input [eis::tree_path [[$inst findITerm CLK] getNet]] {
      if {[string match clkbuf_* [[$input getInst] getName]]} { set top $input }
    }
    if {$top eq ""} continue
    lassign [$inst getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_top gx gy members
      if {$group_top eq $top && abs($x - $gx) + abs($y - $gy) <= 30 * $dbu} {
        lset groups $i 3 [concat $members [list $inst]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $top $x $y [list $inst]] }
  }

  # Every branch from one top starts at a single trunk buffer beside it, so that the tree above
  # takes one load more and the other registers keep their arrival.
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set step [expr {40 * $dbu}]
  set trunks {}
  set index 0
  foreach group $groups {
    lassign $group top gx gy members
    lassign [[$top getInst] getLocation] top_x top_y
    if {![dict exists $trunks $top]} {
      set trunk [eis::place_buffer $block $master clkbuf_port_trunk_[dict size $trunks] $top_x $top_y]
      [$trunk findITerm A] connect [$top getNet]
      set trunk_net [odb::dbNet_create $block clknet_port_trunk_[dict size $trunks]]
      $trunk_net setSigType CLOCK
      [$trunk findITerm Y] connect $trunk_net
      dict set trunks $top $trunk_net
    }
    set top_net [dict get $trunks $top]
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set before [eis::group_arrival $members]

    # Branch from the top to the group
    set count [expr {max(1, int(ceil(double(abs($x - $top_x) + abs($y - $top_y)) / $step)))}]
    set net $top_net
    for {set i 1} {$i <= $count} {incr i} {
      set buffer [eis::place_buffer $block $master clkbuf_port_${index}_$i \
        [expr {$top_x + ($x - $top_x) * $i / $count}] [expr {$top_y + ($y - $top_y) * $i / $count}]]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clknet_port_${index}_$i]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    foreach inst $members {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    estimate_parasitics -placement

    # Delay near the group until it is no longer early
    set last $buffer
    set extra 0
    while {[eis::group_arrival $members] < $mean - $tolerance / 2 && $extra < 12} {
      incr extra
      set buffer [eis::place_buffer $block $master clkbuf_port_${index}_d$extra $x $y]
      set inner [odb::dbNet_create $block clknet_port_${index}_d$extra]
      $inner setSigType CLOCK
      set feed [[$last findITerm A] getNet]
      [$last findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $inner
      [$last findITerm A] connect $inner
      estimate_parasitics -placement
    }
    puts $summary [format "port registers: %3d at (%.0f, %.0f) um from %+6.1f to %+6.1f ps, %d buffers from %s" \
      [llength $members] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$before - $mean}] \
      [expr {[eis::group_arrival $members] - $mean}] [expr {$count + $extra}] [$top_net getName]]
    incr index
  }

  # Result
  set mean [eis::mean_clock_arrival $block $clock]
  set offsets {}
  foreach inst [eis::clock_port_registers $block $clock $skip] {
    set arrival [eis::clock_arrival [$inst findITerm CLK]]
    if {$arrival ne ""} { lappend offsets [list [expr {$arrival - $mean}] [$inst getName]] }
  }
  set offsets [lsort -real -index 0 $offsets]
  puts $summary [format "port registers: after the split, mean %.1f ps, %d registers from %+.1f to %+.1f ps" \
    $mean [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0]]
  foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
    puts $summary [format "port registers: %+7.1f ps %s" {*}$entry]
  }
}
