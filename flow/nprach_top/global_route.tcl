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
