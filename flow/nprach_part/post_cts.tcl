# Repair after the clock tree

# Skew the SRAM port registers
source $::env(FLOW_SCRIPTS)/sram_skew.tcl

# Time the ports from the built tree
# The port budgets count from the mean clock arrival, which the tree and the skew have just moved.
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold
# Setup is repaired to the stage margin of +0.30 ns, so that global routing starts with room
# (doc/floorplan.rst, stage margins).
repair_timing -setup_margin 0.30 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
