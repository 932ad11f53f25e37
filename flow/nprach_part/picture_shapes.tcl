# Shapes for the placement picture

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set shapes_file $::env(PICTURE_SHAPES)
set channel [open $shapes_file w]

# Write the die, the instances, the supply stripes and the signal pins
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set kind port_register
  } else {
    set kind cell
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {Metal5 TopMetal1}} {
        puts $channel "[[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $channel
puts "picture: shapes in $shapes_file"
