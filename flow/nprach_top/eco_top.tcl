# The top's timing ECO: flow/eco.tcl, with an antenna repair that goes on after GRT-0232, no port buffer far
# from its loads, and the guides of flow/nprach_top/eco_route.tcl before each detailed route
#
# The antenna repair's incremental global route allows no overflow, and the top's global routes carry some
# (the pin wires over the partitions). In run top-route-8b the first ECO round's repair stopped on GRT-0232,
# and the router then refused the congested guides (DRT-0352, "Input route guides are congested"). Here the
# repair places its diodes and routes the changed nets again with the allowance for overflow of the top's
# global route step, as flow/nprach_top/antenna_drt.tcl does, so that the ECO's router gets usable guides.

rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  if {[catch {uplevel 1 [list repair_antennas_stock {*}$args]} result]} {
    if {![string match "*GRT-0232*" $result]} {
      error $result
    }
    utl::warn FLW 979 "the antenna repair's global reroute stopped on congestion (GRT-0232); diodes placed and nets routed again with congestion allowed"
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    return 1
  }
  return $result
}

# Leave out the port buffers that would stand far from their loads
# flow/eco.tcl buffers every input port that meets logic directly, 5 um inside the port. At the top such a
# buffer can stand over 1 mm from its loads: test_mode's broke the slew limit in top-route-7, and
# flow/nprach_top/eco_ports.tcl took it out after the ECO. Here such buffers are not inserted (scan_en,
# scan_in[20] and test_mode in top-route-8b). eco.tcl still logs "buffer added behind" for each such port;
# FLW 980 just before it says that none was. This did not cure the first ECO round's stop in top-route-8b:
# with it, the round again left 28 violations on the north-edge port nets ing_valid, ing_data[5] and
# ing_data[53], which the round's other repairs had changed, and stopped on DRT-0352 (runs/top_route.rst).
set ::eco_port_reach [expr {[info exists ::env(ECO_PORT_REACH)] ? $::env(ECO_PORT_REACH) : 500.0}]
rename insert_buffer insert_buffer_stock
proc insert_buffer {args} {
  set name [lsearch -exact $args -buffer_name]
  set location [lsearch -exact $args -location]
  set loads [lsearch -exact $args -load_pins]
  if {$name >= 0 && [lindex $args $name+1] eq "port_buffer" && $location >= 0 && $loads >= 0} {
    lassign [lindex $args $location+1] x y
    set sum 0.0
    set count 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin [lindex $args $loads+1] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 982 "no instance for load pin [get_full_name $pin]"
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] ix iy
      set sum [expr {$sum + abs($ix / double($dbu) - $x) + abs($iy / double($dbu) - $y)}]
      incr count
    }
    if {$count && $sum / $count > $::eco_port_reach} {
      utl::info FLW 980 "no port buffer at ($x, $y): $count loads on average [format %.0f [expr {$sum / $count}]] um away"
      return
    }
  }
  return [uplevel 1 [list insert_buffer_stock {*}$args]]
}

# Straight guides for the unrouted port nets, and no congested mark, before each detailed route
source $::env(FLOW_SCRIPTS)/eco_route.tcl

source $::env(PROJECT_ROOT)/flow/eco.tcl
