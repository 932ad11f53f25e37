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

# Repair antennas on the global routes
# Left to the routing step, the repair after detailed routing added 1,002 diodes to the spine, and its
# incremental global route then stopped on congestion (GRT-0232) and lost the detailed routes (run
# top-route-3). Here the diodes are placed while the routes are still global, with a margin on the ratio, and
# the routing step repairs no antennas (SKIP_ANTENNA_REPAIR_POST_DRT); the timing ECO repairs what is left.
repair_antennas -iterations 5 -ratio_margin 20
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
