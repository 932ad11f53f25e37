# List the input pins that get a wire stub in the pin antenna check (scripts/antenna_pins.sh)
#
# Run as: openroad -no_init -exit scripts/antenna_pins.tcl, with ANTENNA_ODB (the routed database) and
# ANTENNA_PINS (the list to write) in the environment. Each line gives an input pin's name, the layer of one of
# its shapes, the die edge that the shape touches (W, E, S or N) and the shape in micrometres. A pin with a shape
# on TopMetal1 is left out: TopMetal1 is the highest signal layer, so the wire of the block's parent reaches it at
# the same stage as the parent's driver, whose diffusion then guards the gates. The list ends with a line of counts.
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set out [open $::env(ANTENNA_PINS) w]
set listed 0
set shapes 0
set top_metal 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ni {INPUT INOUT} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  set on_top_metal 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1"} {
        set on_top_metal 1
      }
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$on_top_metal} {
    incr top_metal
    continue
  }
  if {$boxes eq {}} {
    utl::error FLW 1040 "input [$bterm getName] has no pin shape"
  }
  incr listed
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {$x1 <= [$die xMin]} {
      set side W
    } elseif {$x2 >= [$die xMax]} {
      set side E
    } elseif {$y1 <= [$die yMin]} {
      set side S
    } elseif {$y2 >= [$die yMax]} {
      set side N
    } else {
      utl::error FLW 1041 "pin shape of [$bterm getName] on $layer touches no edge of the die"
    }
    puts $out [format "%s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] $layer $side \
      [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
    incr shapes
  }
}
puts $out "# listed $listed inputs with $shapes shapes; left out $top_metal inputs on TopMetal1"
close $out
utl::info FLW 1042 "pin antenna check: $listed inputs with $shapes shapes listed, $top_metal on TopMetal1 left out"
