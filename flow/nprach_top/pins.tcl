# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre [expr {$die_width / 2.0}]

# Collect the ports by bus
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} [$bterm getName] -> base index
  dict lappend ports $base [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
}
proc bits {args} {
  upvar ports ports
  set names {}
  foreach base $args {
    if {![dict exists $ports $base]} {
      utl::error FLW 871 "no port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
      lappend names [lindex $bit 1]
    }
    dict unset ports $base
  }
  return $names
}

# Find the channel and the spine
set channel_left $die_width
set channel_right 0
set spine_bottom 0
set spine_top $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$right <= $centre} {
    set channel_left [expr {min($channel_left, $right)}]
  } else {
    set channel_right [expr {max($channel_right, $left)}]
  }
  if {$top <= $die_height / 2} {
    set spine_bottom [expr {max($spine_bottom, $top)}]
  } else {
    set spine_top [expr {min($spine_top, $bottom)}]
  }
}

# Find the free TopMetal1 tracks
# A pin wire runs the whole partition height on TopMetal1, so its track must miss every supply stripe of
# the partitions and the spine by the layer spacing. Pins stand at least four tracks (9.12 um) apart, so that
# no 7.2 um global-routing tile holds two of these wires. Global routing counts about two TopMetal1 tracks in
# such a tile, because the 2.28 um pitch is below the 1.64 um width plus the 1.64 um spacing, and with
# pins on every second track it pushed the extra wires sideways over the partitions, where no layer runs
# west to east.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set width [expr {[$top_metal getWidth] / double($dbu)}]
set spacing [expr {[$top_metal getSpacing] / double($dbu)}]
set stripes {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      if {[[lindex $shape 0] getName] eq "TopMetal1"} {
        set box [lindex $shape 1]
        lappend stripes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend stripes [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
      }
    }
  }
}
#
# Global routing also counts a tile column as full when a stripe reaches into it: in run top-route-2 every pin
# wire that stepped sideways stood in a 7.2 um tile (the tile of the flow's global routing, counted from the
# die's origin) that a stripe or its spacing reached into, and no other did. So each pin's whole tile
# column stays clear of the stripes by the layer spacing too.
set grid [$block findTrackGrid $top_metal]
set pin_pitch 9.12
set tile 7.2
set free {}
set last -1e9
foreach x [lmap track [$grid getGridX] {expr {$track / double($dbu)}}] {
  if {$x - $last < $pin_pitch - 1e-6 || $x < $width || $x > $die_width - $width} {
    continue
  }
  set tile_left [expr {floor($x / $tile) * $tile}]
  set tile_right [expr {$tile_left + $tile}]
  set clear 1
  foreach stripe $stripes {
    lassign $stripe left right
    if {($x + $width / 2 + $spacing > $left && $x - $width / 2 - $spacing < $right)
        || ($tile_right > $left - $spacing && $tile_left < $right + $spacing)} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $x
    set last $x
  }
}
set west_slots {}
set east_slots {}
foreach x $free {
  if {$x < $channel_left} {
    set west_slots [linsert $west_slots 0 $x]
  } elseif {$x > $channel_right} {
    lappend east_slots $x
  }
}
utl::info FLW 872 [format "%d free TopMetal1 tracks west and %d east of the channel" [llength $west_slots] \
  [llength $east_slots]]

# Find the channel mouth tracks
# Metal2 and Metal4 take turns, with four tracks between pins of one layer, which leaves the channel half
# its vertical tracks for the wires behind the pins.
set site 0.48
set channel_slots {}
for {set x [expr {ceil(($channel_left + 3 * $site) / $site) * $site}]} {$x <= $channel_right - 3 * $site + 1e-6} \
  {set x [expr {$x + 2 * $site}]} {
  lappend channel_slots $x
}

# Place the pins of one edge around the centre
# The clocks and resets take the TopMetal1 tracks next to the channel, on the thick metal. The rest keep
# their order from west to east, with the middle of the list in the channel mouth.
proc place_edge {edge names first_names} {
  upvar west_slots west_slots east_slots east_slots channel_slots channel_slots die_height die_height
  set side [expr {$edge eq "north" ? -1 : 1}]
  set edge_y [expr {$edge eq "north" ? $die_height : 0}]
  set west $west_slots
  set east $east_slots
  set index 0
  foreach name $first_names {
    if {$index % 2} {
      set east [lassign $east x]
    } else {
      set west [lassign $west x]
    }
    place_pin -pin_name $name -layer TopMetal1 -location [list $x [expr {$edge_y + $side * 1.64}]] \
      -pin_size {1.64 3.28} -force_to_die_boundary
    incr index
  }
  set in_channel [expr {min([llength $channel_slots], [llength $names])}]
  set in_west [expr {([llength $names] - $in_channel + 1) / 2}]
  set in_east [expr {[llength $names] - $in_channel - $in_west}]
  if {$in_west > [llength $west] || $in_east > [llength $east]} {
    utl::error FLW 873 "not enough TopMetal1 tracks for the $edge pins"
  }
  set skip [expr {([llength $channel_slots] - $in_channel) / 2}]
  set slots [concat [lsort -real [lrange $west 0 [expr {$in_west - 1}]]] \
    [lrange $channel_slots $skip [expr {$skip + $in_channel - 1}]] [lrange $east 0 [expr {$in_east - 1}]]]
  set index 0
  foreach name $names x $slots {
    if {$index < $in_west || $index >= $in_west + $in_channel} {
      place_pin -pin_name $name -layer TopMetal1 -location [list $x [expr {$edge_y + $side * 1.64}]] \
        -pin_size {1.64 3.28} -force_to_die_boundary
    } else {
      set layer [expr {($index - $in_west) % 2 ? "Metal4" : "Metal2"}]
      place_pin -pin_name $name -layer $layer -location [list $x [expr {$edge_y + $side * 0.40}]] \
        -pin_size {0.20 0.80} -force_to_die_boundary
    }
    incr index
  }
  utl::info FLW 874 [format "%s: %d pins on TopMetal1 from x = %.2f to %.2f um, %d in the channel mouth" $edge \
    [expr {[llength $names] + [llength $first_names] - $in_channel}] [lindex $slots 0] [lindex $slots end] $in_channel]
}

# Place the ingress pins on the north edge
place_edge north [bits ing_start ing_first ing_valid ing_ready ing_data] {}

# Place the register port, clocks and reports on the south edge
place_edge south [bits csr_rdata csr_wdata csr_addr csr_write csr_req csr_ack rpt_ready rpt_valid rpt_data] \
  [bits clk reg_clk rst_n reg_rst_n]

# Place the beam bus at the spine ends
# Metal3 and Metal5 take turns two tracks apart, centred on the spine, with bus_clk among the beam bits.
proc place_end {edge names} {
  upvar spine_bottom spine_bottom spine_top spine_top die_width die_width
  set pitch 0.84
  set x [expr {$edge eq "west" ? 0.40 : $die_width - 0.40}]
  set first [expr {round(($spine_bottom + $spine_top - $pitch * ([llength $names] - 1)) / 2.0 / 0.42) * 0.42}]
  if {$first < $spine_bottom + 10.0} {
    utl::error FLW 875 "the $edge pins do not fit on the spine end"
  }
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$first + $index * $pitch}]] \
      -pin_size {0.80 0.20} -force_to_die_boundary
    incr index
  }
  utl::info FLW 876 [format "%s: %d pins from y = %.2f to %.2f um" $edge [llength $names] $first \
    [expr {$first + ($index - 1) * $pitch}]]
}
set beam_in [bits beam_in]
place_end west [concat [bits scan_in scan_en test_mode bus_rst_n] [lrange $beam_in 0 130] [bits bus_clk] \
  [lrange $beam_in 131 end]]
place_end east [bits scan_out beam_out]

# Check that every port has its place
if {[dict size $ports]} {
  utl::error FLW 877 "no place for [dict keys $ports]"
}
