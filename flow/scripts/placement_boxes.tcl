# Boxes of the placed design for the placement picture: die, core, macros with their halos, soft
# blockages, pins, and standard cells by unit.
read_db $::env(EIS_IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(EIS_IMAGE_BOXES) w]

proc box_line {kind group box} {
  format "%s %s %d %d %d %d" $kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

puts $out [box_line die - [$block getDieArea]]
puts $out [box_line core - [$block getCoreArea]]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { puts $out [box_line soft - [$blockage getBBox]] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getOrient] [$inst getBBox]]
  } elseif {![$master isCore] || [string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit]} { set unit top }
    puts $out [box_line cell $unit [$inst getBBox]]
  }
}
# Signal pins are drawn 1 um larger than they are, so that they show at this scale.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "pin - %d %d %d %d" [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
        [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
    }
  }
}
close $out
