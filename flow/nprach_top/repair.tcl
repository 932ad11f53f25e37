# Setup repair at placement

# Repair setup on the buffered netlist
# The stock flow repairs timing only after the clock tree. Repair design builds the fanout trees of the
# ingress, hop_gen and register-file enables from single-drive buffers, which leaves the core clock several
# nanoseconds short. A second pass mends endpoints that the first leaves when it reaches its iteration limit.
# Both close to the placement stage's margin of +0.10 ns (doc/floorplan_top.rst, stage margins).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -match_cell_footprint -verbose

# Connect the supplies of the new buffers
global_connect
