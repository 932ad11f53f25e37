# Routing for the top's ECO steps (flow/nprach_top/eco_top.tcl, eco_ports.tcl, eco_drive.tcl): straight guides
# for the port nets of the north and south edges, guides made ready before each detailed route, antenna rounds,
# and a route that ends with its antennas repaired
#
# The top's global routes carry overflow (the pin wires over the partitions), and each of its incremental
# global routes allows it. Such a reroute can detour a port net of the north or south edge over a partition on
# Metal5, which the floorplan obstructs there, and the router then ends with shorts on it. In run top-route-8b
# this happened to rpt_data[22] in the routing step (flow/nprach_top/antenna_drt.tcl gives an output port net
# its straight guide) and to ing_valid, ing_data[5] and ing_data[53] in the first ECO round, 27 violations that
# 30 iterations did not clear. A port net of the north or south edge that the router's report names gets the
# guide that its neighbours have: its pin's TopMetal1 column from the edge to the nearest row of its cells,
# Metal5 along that row to the tiles of its cells, and Metal1 to Metal5 over those tiles.

# The net names that a router report lists
proc report_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 981 "no detailed-route report $report"
  }
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

# Give a port net of the north or south edge its straight guide; 0 for any other net
proc straight_port_net_guide {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tile 7200
  set die [$block getDieArea]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] == 0} {
    return 0
  }
  set pin {}
  foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set pin $box
      }
    }
  }
  if {$pin eq "" || ([$pin yMin] != [$die yMin] && [$pin yMax] != [$die yMax])} {
    return 0
  }

  # Tiles of the net's cells
  set tx0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 / $tile) * $tile}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 / $tile) * $tile}]
    if {$tx0 eq ""} {
      lassign [list $x $y [expr {$x + $tile}] [expr {$y + $tile}]] tx0 ty0 tx1 ty1
    } else {
      set tx0 [expr {min($tx0, $x)}]
      set ty0 [expr {min($ty0, $y)}]
      set tx1 [expr {max($tx1, $x + $tile)}]
      set ty1 [expr {max($ty1, $y + $tile)}]
    }
  }
  set column [expr {(([$pin xMin] + [$pin xMax]) / 2 / $tile) * $tile}]
  if {[$pin yMin] == [$die yMin]} {
    set row $ty0
    set column_box [list $column [$die yMin] [expr {$column + $tile}] [expr {$row + $tile}]]
  } else {
    set row [expr {$ty1 - $tile}]
    set column_box [list $column $row [expr {$column + $tile}] [$die yMax]]
  }
  set row_box [list [expr {min($column, $tx0)}] $row [expr {max($column + $tile, $tx1)}] [expr {$row + $tile}]]

  set guides [list \
    [concat TopMetal1 TopMetal1 $column_box 1] \
    [list Metal5 TopMetal1 $column $row [expr {$column + $tile}] [expr {$row + $tile}] 0] \
    [concat Metal5 Metal5 $row_box 0] \
    [list Metal5 Metal5 $tx0 $ty0 $tx1 $ty1 0]]
  foreach {name via} {Metal4 Metal5 Metal3 Metal4 Metal2 Metal3 Metal1 Metal2} {
    lappend guides [list $name $name $tx0 $ty0 $tx1 $ty1 0] [list $name $via $tx0 $ty0 $tx1 $ty1 [expr {$name eq "Metal1"}]]
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide name via x0 y0 x1 y1 term
    set created [odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $created setIsConnectedToTerm $term
  }
  return 1
}

# Guides for the nets that the next detailed route will route
# In run top-route-8b the first ECO round's reroute, with congestion allowed, detoured the north-edge port nets
# ing_valid, ing_data[5] and ing_data[53] over partition 0 on Metal5 (27 violations after 30 iterations), and
# the router then refused the guides that the antenna repair's reroute wrote (DRT-0352, "Input route guides are
# congested": the router stops on any guide that the global router marked congested). Before each detailed
# route here, every port net of the north or south edge that has no wire, and so is to be routed, gets its
# straight guide, and the congested mark is taken off every other guide: the router then routes those nets and
# reports what it cannot clear, and sign-off judges the result.
proc prepare_route_guides {} {
  set block [ord::get_db_block]
  set straight {}
  set unmarked {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getBTerms]] == 1 && [straight_port_net_guide $net]} {
      lappend straight [$net getName]
      continue
    }
    set congested 0
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set congested 1
        break
      }
    }
    if {!$congested} {
      continue
    }
    set kept {}
    foreach guide [$net getGuides] {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    foreach entry $kept {
      lassign $entry layer via box term jumper
      set created [odb::dbGuide_create $net $layer $via $box 0]
      $created setIsConnectedToTerm $term
      $created setIsJumper $jumper
    }
    lappend unmarked [$net getName]
  }
  utl::info FLW 983 "[llength $straight] unrouted port nets given a straight guide: [lrange $straight 0 19]"
  utl::info FLW 984 "congested mark taken off the guides of [llength $unmarked] nets: [lrange $unmarked 0 19]"
}

# Every detailed route of the session starts with prepare_route_guides
if {[info commands detailed_route_stock] eq ""} {
  rename detailed_route detailed_route_stock
  proc detailed_route {args} {
    prepare_route_guides
    return [uplevel 1 [list detailed_route_stock {*}$args]]
  }
}

# Repair antennas on the routed nets, up to three rounds
# The repair's incremental global route allows no overflow, and the top's global routes have some; on
# GRT-0232 the diodes are placed and the changed nets routed again with the allowance (as in
# flow/nprach_top/antenna_drt.tcl).
proc antenna_rounds {route_args} {
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    if {[catch {repair_antennas} message]} {
      if {![string match "*GRT-0232*" $message]} {
        error $message
      }
      utl::warn FLW 974 "round $round: the antenna repair's global reroute stopped on congestion (GRT-0232)"
      detailed_placement
      global_route -start_incremental
      global_route -end_incremental -allow_congestion
    }
    detailed_route {*}$route_args
  }
}

# Route the nets in hand, repair their antennas, write the antenna report and check that the design is routed
proc route_and_check {route_args antenna_report what} {
  detailed_route {*}$route_args
  antenna_rounds $route_args
  check_antennas -report_file $antenna_report
  global_connect
  if {![design_is_routed]} {
    utl::error FLW 973 "the design has unrouted nets after $what"
  }
}
