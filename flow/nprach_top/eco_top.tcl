# The top's timing ECO: flow/eco.tcl, with an antenna repair that goes on after GRT-0232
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

source $::env(PROJECT_ROOT)/flow/eco.tcl
