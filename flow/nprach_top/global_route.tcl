# Top global route

# Route the top globally without the stock step's repairs
# The stock step reroutes after each repair and after power recovery without allowing overflow, and stops
# on the 69 overflows that the pin wires leave over the partitions. The repair after the clock tree stands,
# and detailed routing takes those wires straight down their own TopMetal1 tracks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair on the global routes
# In run top-route-4 the top was repaired only on placement estimates, and sign-off then read setup -2.08 ns,
# recovery -0.45 ns, hold -0.16 ns and 281 pins over the capacitance limit, on the spine's long wires: beam
# bus stages 1.3 mm apart, the floor-history enables of noise_est, the bus reset into the beam pipe. The
# global routes give those wires their layers, and the set-up gives each layer its resistance and
# capacitance at the slow and fast corners from the kit's corner extraction rules (flow/tech/corner_rc.py).
# Each repair is routed again incrementally, with the same allowance
# for overflow as the first route.
set_propagated_clock [all_clocks]
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/clock_far.tcl
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_far.rpt
estimate_parasitics -global_routing
puts "before repair on the global routes:"
report_worst_slack -max
report_worst_slack -min
report_tns
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup_margin 0.2 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

# Repair antennas on the global routes
# Left to the routing step, the repair after detailed routing added 1,002 diodes to the spine, and its
# incremental global route then stopped on congestion (GRT-0232) and lost the detailed routes (run
# top-route-3). Here the diodes are placed while the routes are still global, with a margin on the ratio, and
# the routing step repairs no antennas (SKIP_ANTENNA_REPAIR_POST_DRT). At a margin of 20%, 195 nets were still
# over the ratio after detailed routing in run top-route-4 (up to 383.6 against 200, long Metal3 wires in the
# spine), so the margin is now 40%.
# Its incremental reroutes allow no overflow, and in run top-route-8 the third one stopped on GRT-0232 with
# 4 nets left. What it leaves, the routing step repairs on the detailed routes (antenna_drt.tcl), so a stop on
# GRT-0232 is logged and the changed nets are routed again with the step's allowance for overflow.
if {[catch {repair_antennas -iterations 5 -ratio_margin 40} message]} {
  if {![string match "*GRT-0232*" $message]} {
    error $message
  }
  utl::warn FLW 975 "antenna repair on the global routes stopped on congestion: $message"
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt
}
# Route the repaired nets again when the repair leaves no routes
# A repair that ends with no violation left also drops the global routes, and the estimate below then stops on
# EST-0005 (trials rc-trial-3 and views-trial-1).
if {![grt::have_routes]} {
  utl::info FLW 1004 "no global routes after the antenna repair; routing the changed nets again"
  global_route -start_incremental
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt
  if {![grt::have_routes]} {
    utl::error FLW 1005 "still no global routes after the incremental route"
  }
}
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report timing on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the guides and the database for detailed routing
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
