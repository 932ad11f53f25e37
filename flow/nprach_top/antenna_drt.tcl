# Antenna repair on the top's detailed routes
#
# The repair on the global routes (flow/nprach_top/global_route.tcl, ratio margin 40%) leaves no antenna on the
# guides, but the detailed routes differ from them: run top-route-7 ended detailed routing with 191 nets over
# the cumulative area ratio of 200, up to 1,069, almost all on Metal3 and Metal4 (203 and 94 pins), on the
# spine's long wires (beam bus stage 3, sample data, report merge). This step repairs them where they are
# measured, on the detailed routes: diodes beside the gates that break the rule, then the router again on
# the changed nets, for at most ANTENNA_DRT_ROUNDS rounds. It runs between the routing step's detailed route
# and its fill, and writes 5_2_route.odb again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set rounds [expr {[info exists ::env(ANTENNA_DRT_ROUNDS)] ? $::env(ANTENNA_DRT_ROUNDS) : 3}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

# Port nets that the detailed route left in violation
# In run top-route-8b the router ended its 64 iterations with 10 violations, all on one net (rpt_data[22]), and
# 21 to 31 again when its wire was cleared and the router run once more. Its global route, made when the
# antenna repair rerouted with congestion allowed, runs on TopMetal1 only up to y = 439 um, then on Metal5 west
# to x = 1,937 um over partition 3, which the top's floorplan obstructs on Metal5, and back on Metal4, while the
# TopMetal1 tracks straight above its pin are free up to the spine (the router's wires show none there). An
# incremental global route in this session left the guides as they were. A port net of the north or south edge
# in the router's report therefore gets the guide that its neighbours have: its pin's TopMetal1 column from the
# edge to the spine row of its driver, Metal5 along that row to the driver's tile, and the vias down to the
# driver's pin; its wire is cleared and the router run again.
proc violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    utl::error FLW 966 "no detailed-route report $report"
  }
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

proc straight_port_guide {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tile 7200
  set die [$block getDieArea]
  set bterms [$net getBTerms]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $bterms] != 1 || [llength $drivers] != 1} {
    return 0
  }
  set pin {}
  foreach bpin [[lindex $bterms 0] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set pin $box
      }
    }
  }
  if {$pin eq "" || ([$pin yMin] != [$die yMin] && [$pin yMax] != [$die yMax])} {
    return 0
  }
  set driver [[lindex $drivers 0] getBBox]
  set column [expr {(([$pin xMin] + [$pin xMax]) / 2 / $tile) * $tile}]
  set row [expr {(([$driver yMin] + [$driver yMax]) / 2 / $tile) * $tile}]
  set target [expr {(([$driver xMin] + [$driver xMax]) / 2 / $tile) * $tile}]
  if {[$pin yMin] == [$die yMin]} {
    set column_box [odb::new_Rect [expr {$column}] [$die yMin] [expr {$column + $tile}] [expr {$row + $tile}]]
  } else {
    set column_box [odb::new_Rect $column $row [expr {$column + $tile}] [$die yMax]]
  }
  set row_x0 [expr {min($column, $target)}]
  set row_x1 [expr {max($column, $target) + $tile}]
  set layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    dict set layers $name [$tech findLayer $name]
  }
  $net clearGuides
  set guides [list \
    [list TopMetal1 TopMetal1 [$column_box xMin] [$column_box yMin] [$column_box xMax] [$column_box yMax] 1] \
    [list Metal5 TopMetal1 $column $row [expr {$column + $tile}] [expr {$row + $tile}] 0] \
    [list Metal5 Metal5 $row_x0 $row $row_x1 [expr {$row + $tile}] 0] \
    [list Metal4 Metal5 $target $row [expr {$target + $tile}] [expr {$row + $tile}] 0] \
    [list Metal3 Metal4 $target $row [expr {$target + $tile}] [expr {$row + $tile}] 0] \
    [list Metal2 Metal3 $target $row [expr {$target + $tile}] [expr {$row + $tile}] 0] \
    [list Metal1 Metal2 $target $row [expr {$target + $tile}] [expr {$row + $tile}] 1]]
  foreach guide $guides {
    lassign $guide name via x0 y0 x1 y1 term
    set created [odb::dbGuide_create $net [dict get $layers $name] [dict get $layers $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $created setIsConnectedToTerm $term
  }
  return 1
}

set block [ord::get_db_block]
set guided {}
foreach name [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 967 "net $name of the detailed-route report is not in the design"
  }
  if {[$net getSigType] ni {POWER GROUND} && [straight_port_guide $net]} {
    lappend guided $net
  }
}
utl::info FLW 968 "[llength $guided] port nets of the detailed route's violations given a straight guide: [lmap net $guided {$net getName}]"
if {[llength $guided]} {
  foreach net $guided {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

set before [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_before.log]
utl::info FLW 961 "antenna nets on the detailed routes before repair: $before"
set round 0
set left $before
while {$left > 0 && $round < $rounds} {
  incr round
  # The repair's incremental global route allows no overflow, and the top's global routes have some (the pin
  # wires over the partitions). In run top-route-8b it stopped on GRT-0232 in the first round, as the repair
  # on the global routes had in top-route-8. The diodes are then placed, and the changed nets are routed
  # again with the allowance for overflow of the top's global route step, as that step does.
  if {[catch {repair_antennas -ratio_margin 10} inserted]} {
    if {![string match "*GRT-0232*" $inserted]} {
      error $inserted
    }
    utl::warn FLW 969 "round $round: the antenna repair's global reroute stopped on congestion (GRT-0232)"
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
  } elseif {!$inserted} {
    utl::warn FLW 962 "round $round: repair_antennas inserted no diode for $left antenna nets"
    break
  }
  global_connect
  detailed_route {*}$route_args
  set left [check_antennas]
  utl::info FLW 963 "round $round: $left antenna nets left after detailed routing"
}

set left [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ANTENNA_* [$inst getName]]} {
    incr diodes
  }
}
utl::info FLW 964 "antenna repair on the detailed routes: $before nets before, $left after $round rounds; $diodes diodes named ANTENNA_* in the design"
if {![design_is_routed]} {
  utl::error FLW 965 "the design has unrouted nets after the antenna repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
