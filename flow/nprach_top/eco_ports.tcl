# Take out the timing ECO's port buffers that stand far from their loads
#
# flow/eco.tcl buffers every input port that meets logic directly, and puts the buffer 5 um inside the port.
# That serves the partition, whose port registers sit beside their pins. At the top, test_mode enters at the
# west end of the spine and reaches the reset synchronizers' bypass multiplexers up to 2.2 mm away: in run
# top-eco-2 its new sg13g2_buf_2 at x = 0.5 um drove that whole wire, and sign-off read a slew of 2.78 ns
# against 2.51 ns at four multiplexer inputs, where the port alone had passed (run top-route-7). The antenna
# diodes of the loads also stayed on the port's side of the buffer. This step removes every port buffer whose
# loads lie on average more than ECO_PORT_REACH um from it, routes the joined nets again and repairs their
# antennas, and writes the final database, netlist, DEF and parasitics again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

source $::env(FLOW_SCRIPTS)/eco_route.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_ports_drc.rpt -droute_end_iter 30 -verbose 1]

set reach [expr {[info exists ::env(ECO_PORT_REACH)] ? $::env(ECO_PORT_REACH) : 500.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the far port buffers and the port nets they hang on
set far {}
set port_nets {}
foreach inst [$block getInsts] {
  if {![string match port_buffer* [$inst getName]]} {
    continue
  }
  set input_net NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$input_net getBTerms]] == 0} {
    continue
  }
  lassign [$inst getLocation] bx by
  set sum 0.0
  set count 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum [expr {$sum + (abs($x - $bx) + abs($y - $by)) / double($dbu)}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set mean [expr {$sum / $count}]
  if {$mean > $reach} {
    lappend far [$inst getName]
    lappend port_nets $input_net
    utl::info FLW 971 "[$inst getName] on port net [$input_net getName]: $count loads on average [format %.0f $mean] um away, removed"
  }
}
utl::info FLW 972 "[llength $far] far port buffers (reach $reach um)"

if {[llength $far]} {
  global_route -start_incremental
  remove_buffers {*}$far
  foreach net $port_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  route_and_check $route_args $::env(REPORTS_DIR)/eco_ports_antennas.log "the port buffers were removed"
}

# Port nets that the router left in violation (flow/nprach_top/eco_route.tcl)
# The report is this step's route if it ran, else the last ECO round's.
set report $::env(REPORTS_DIR)/[expr {[llength $far] ? "eco_ports_drc.rpt" : "eco_drc.rpt"}]
set guided {}
foreach name [report_nets $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 976 "net $name of $report is not in the design"
  }
  if {[straight_port_net_guide $net]} {
    lappend guided $net
  }
}
utl::info FLW 977 "[llength $guided] port nets of $report given a straight guide: [lmap net $guided {$net getName}]"
if {[llength $guided]} {
  foreach net $guided {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_and_check $route_args $::env(REPORTS_DIR)/eco_ports_antennas.log "the port nets were routed again"
}

# Write the final design as the ECO does, the database and DEF ahead of extraction
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
