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

set before [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_before.log]
utl::info FLW 961 "antenna nets on the detailed routes before repair: $before"
set round 0
set left $before
while {$left > 0 && $round < $rounds} {
  incr round
  if {![repair_antennas -ratio_margin 10]} {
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
