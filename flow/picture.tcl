read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getBBox]]
  } elseif {![$master isFiller]} {
    puts $out [box_line cell [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach obstruction [$block getObstructions] {
  puts $out [box_line keepout [$obstruction getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox]]
  }
}
close $out
