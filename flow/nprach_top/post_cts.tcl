# Repair after the clock tree

# Release the pin buffers that placement held under their pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Time the ports from the built tree
# The port budgets count from the mean clock arrival, which the tree has just set.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold
# Setup is repaired to the stage margin of +0.15 ns, so that global routing starts with room.
repair_timing -setup_margin 0.15 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
