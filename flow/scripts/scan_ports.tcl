namespace eval eis {}

# SCAN PORT BUFFERS
# The chains are stitched after buffer_ports, so a scan pin can meet a flop with no buffer between.
# Each such pin gets a buffer of its own beside it: an input buffer takes over all loads, and an
# output buffer drives the pin alone. Returns the names of the buffered ports.
proc eis::buffer_scan_ports {block master} {
  set core [$block getCoreArea]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    if {$output} {
      set driver [lindex [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      if {[llength $iterms] == 1 && [eis::buffer_cell [$driver getInst]]} continue
    } else {
      set unbuffered [lmap iterm $iterms { expr {[eis::buffer_cell [$iterm getInst]] ? [continue] : $iterm} }]
      if {$unbuffered eq {}} continue
    }
    set label [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master ${label}_port_buffer]
    set inner [odb::dbNet_create $block ${label}_port_net]
    if {$output} {
      $bterm disconnect
      $bterm connect $inner
    } else {
      foreach iterm $iterms { $iterm disconnect; $iterm connect $inner }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered $name
  }
  return $buffered
}

proc eis::buffer_cell {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
