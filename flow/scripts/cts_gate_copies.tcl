namespace eval eis {}

# CLOCK GATE COPIES
# Placement can spread the registers of one profile row clock over two channels of the macro row.
# r24's placement of the new netlist put 34 registers of stream 0's left row, and 33 of its right
# row, in channel 2, 80 um east of their clock gate, and the tree builder fed them from a root
# buffer at channel 0's mouth: 100 ps of wire at typical, the register skew at 168.7 ps after the
# tree, and hundreds of balance buffers at global route, whose incremental route then overflowed
# in both revisions. A gate whose registers stand mostly in the band therefore gets a copy, on the
# same clock, enable and test enable, in every other channel that holds at least eight of them,
# and those registers move to the copy's output. Each channel's registers then hang on a tree of
# their own that comes up their channel.
set eis::copy_minimum 8

proc eis::center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source $::env(EIS_SCRIPTS)/cts_channels.tcl

proc eis::copy_gates {block} {
  set row [eis::channel_row $block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} continue

    # Register clock pins by part of the band
    set groups {}
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      dict lappend groups [eis::pin_part $row $iterm] $iterm
      incr count
    }
    set sizes {}
    dict for {part pins} $groups { lappend sizes [list [llength $pins] $part] }
    set main [lindex [lsort -integer -decreasing -index 0 $sizes] 0 1]
    if {$main eq ""} continue

    dict for {part pins} $groups {
      if {$part eq $main || ![string is integer -strict $part] || [llength $pins] < $eis::copy_minimum} continue
      set cx 0
      set cy 0
      foreach iterm $pins {
        lassign [eis::center [$iterm getBBox]] px py
        incr cx $px
        incr cy $py
      }
      set name "[$inst getName]_channel$part"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation [expr {$cx / [llength $pins]}] [expr {$cy / [llength $pins]}]
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_channel$part"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $copy_net
      }
      puts "clock gate copy: $name in channel $part takes [llength $pins] of the $count clock pins of [$net getName]"
      incr copies
    }
  }
  puts "clock gate copies: $copies"
}

eis::copy_gates [ord::get_db_block]
