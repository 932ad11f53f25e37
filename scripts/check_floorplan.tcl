# Floorplan and scan targets

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with LEVEL (nprach_part or nprach_top), ODB (placed database), FLOOR_ODB (floorplan database) and
# FLOW_CONFIG (the level's config.mk) in the environment.
set level $::env(LEVEL)
set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "check $name: pass ($detail)"
  } else {
    puts "check $name: FAIL ($detail)"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc on_grid {value step} {
  set ratio [expr {$value / $step}]
  return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

proc config_value {name} {
  set channel [open $::env(FLOW_CONFIG)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# Read the floorplan into a database of its own
puts "reading $::env(FLOOR_ODB)"
set floor_db [odb::dbDatabase_create]
odb::read_db $floor_db $::env(FLOOR_ODB)
set block [[$floor_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Measure utilization by the plan's definition
# Standard cells with taps over the core less macros, their halos and blockages, which is the row area
# that the flow leaves after cutting rows under each macro and halo.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *FILL* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set target [expr {$level eq "nprach_part" ? 52.0 : 48.0}]
check utilization [expr {abs($utilization - $target) <= 3.0}] \
  [format "%.1f%% of %.0f um2 free rows, target %.0f%% within 3 points" $utilization $row_area $target]

# Check the routing layers of the flow settings
set top_layer [config_value MAX_ROUTING_LAYER]
set wanted_layer [expr {$level eq "nprach_part" ? "Metal5" : "TopMetal1"}]
check routing_layers [expr {$top_layer eq $wanted_layer}] "MAX_ROUTING_LAYER $top_layer, wanted $wanted_layer"

# Read the placed database
puts "reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]

# Check the macros' keep-outs
lassign [config_value MACRO_PLACE_HALO] halo_x halo_y
if {$halo_x eq ""} {
  set halo_x 0.0
  set halo_y 0.0
}
set intruders 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_x + 0.01}]
  set y0 [expr {[um [$box yMin]] - $halo_y + 0.01}]
  set x1 [expr {[um [$box xMax]] + $halo_x - 0.01}]
  set y1 [expr {[um [$box yMax]] + $halo_y - 0.01}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
      incr intruders
    }
  }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro or its halo of $halo_x by $halo_y um"

# Find the side that a macro's signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distances [list \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

if {$level eq "nprach_part"} {
  # Check the partition outline grid
  check outline_grid [expr {[on_grid $die_width 0.48] && [on_grid $die_height 3.78]}] \
    [format "%.2f by %.2f um, on 0.48 by 3.78 um" $die_width $die_height]

  # Check the SRAM column and S1
  source [file dirname [info script]]/../flow/nprach_part/sram_roles.tcl
  set roles [sram_roles]
  set wanted_sides {S0 south S2 north G0 south G1 north S1 south}
  foreach {role side} $wanted_sides {
    set inst [dict get $roles $role]
    set found [pin_side $inst]
    set box [$inst getBBox]
    check "orientation_$role" [expr {$found eq $side}] "[$inst getName] [$inst getOrient], pins face $found"
    check "macro_grid_$role" [expr {[on_grid [um [$box xMin]] 0.005] && [on_grid [um [$box yMin]] 0.005]}] \
      [format "origin %.3f %.3f um" [um [$box xMin]] [um [$box yMin]]]
  }
  set column {}
  foreach role {S0 S2 G0 G1} {
    set box [[dict get $roles $role] getBBox]
    lappend column [list $role [um [$box xMin]] [um [$box yMin]]]
  }
  set order [lmap entry [lsort -real -decreasing -index 2 $column] {lindex $entry 0}]
  set same_x [expr {[llength [lsort -unique -real [lmap entry $column {lindex $entry 1}]]] == 1}]
  set west_half [expr {[lindex $column 0 1] < $die_width / 2.0}]
  check macro_column [expr {$order eq {S0 S2 G0 G1} && $same_x && $west_half}] \
    "north to south [join $order {, }], one x [expr {$same_x ? {yes} : {no}}], outer half [expr {$west_half ? {yes} : {no}}]"
  set s1_box [[dict get $roles S1] getBBox]
  check s1_place [expr {[um [$s1_box xMin]] >= $die_width / 2.0 && [um [$s1_box yMax]] >= $die_height - 10.0}] \
    [format "S1 at %.2f %.2f um" [um [$s1_box xMin]] [um [$s1_box yMin]]]

  # Check the pin side
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] != [$die yMin] || [um [$box xMin]] < $die_width / 2.0} {
        lappend stray [$bterm getName]
      }
    }
  }
  check pin_side [expr {[llength $stray] == 0}] \
    "[llength $stray] signal pins off the south edge's east half [lrange $stray 0 4]"

  # Check scan replacement
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
      incr scan
    } elseif {[string match sg13g2_df* $name]} {
      lappend plain [$inst getName]
    }
  }
  check scan_flops [expr {[llength $plain] <= 2}] \
    "$scan scan flip-flops, [llength $plain] plain ones [lrange $plain 0 3] (the reset synchronizer's two may stay)"
}

if {$level eq "nprach_top"} {
  # Check the die's aspect ratio
  set ratio [expr {$die_width / $die_height}]
  check aspect_ratio [expr {abs($ratio - 1.5) <= 0.03}] [format "%.2f by %.2f um, %.3f to 1" $die_width $die_height $ratio]

  # Check the partitions' orientations and grid
  set wanted {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
  set boxes {}
  foreach {name orientation} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check "partition_$name" 0 "not found"
      continue
    }
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set box [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    check "partition_$name" [expr {[$inst getOrient] eq $orientation && [on_grid $width 0.48] && [on_grid $height 3.78]}] \
      [format "%s, %.2f by %.2f um" [$inst getOrient] $width $height]
  }

  # Check that every partition pin lies on the top's routing tracks
  # A vertical pin (Metal2, Metal4) must stand on an x track of its layer, a horizontal one (Metal3, Metal5) on
  # a y track, in each copy, mirrored or not.
  foreach {name orientation} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set off 0
    set pins 0
    set first ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      # the pin's bounding box in the top's coordinates; each partition pin is one rectangle on one layer
      set layer ""
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            set layer [$box getTechLayer]
          }
        }
      }
      if {$layer eq "" || [$layer getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        continue
      }
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        continue
      }
      set rect [$iterm getBBox]
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        lassign [$grid getGridPatternX 0] origin count step
      } else {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        lassign [$grid getGridPatternY 0] origin count step
      }
      incr pins
      if {($centre - $origin) % $step != 0} {
        incr off
        if {$first eq ""} {
          set first "[$mterm getName] on [$layer getName] at [format %.3f [um $centre]] um"
        }
      }
    }
    check "pin_tracks_$name" [expr {$pins > 0 && $off == 0}] \
      [expr {$off == 0 ? "$pins pin shapes on their tracks" : "$off of $pins pin shapes off their tracks, first $first"}]
  }

  # Check the plain channels between west and east partitions
  foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
    if {[dict exists $boxes $west] && [dict exists $boxes $east]} {
      set channel [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
      check "channel_${west}_${east}" [expr {$channel > 0 && $channel <= 40.0 && [on_grid $channel 0.48]}] \
        [format "%.2f um" $channel]
    }
  }

  # Check the pin sides by interface
  set sides {ing_* north rpt_* south csr_* south clk south rst_n south reg_clk south reg_rst_n south
    beam_in* west bus_clk west bus_rst_n west scan_in* west scan_en west test_mode west beam_out* east scan_out* east}
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted_side} $sides {
      if {[string match $pattern $name]} {
        set side $wanted_side
        break
      }
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
        [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
      if {$found ne $side} {
        lappend stray "$name $found"
      }
    }
  }
  check pin_sides [expr {[llength $stray] == 0}] "[llength $stray] pins off their side [lrange $stray 0 4]"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
