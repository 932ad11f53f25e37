# Global route setup

# Antenna diodes at the partition's inputs and the SRAMs' inputs, legalized ahead of global routing
source $::env(FLOW_SCRIPTS)/diodes.tcl

# Open the channels between the SRAMs
# The port register nets of each channel can only leave it to the east, on Metal3 and Metal5, because
# the SRAMs block both vertical layers. The platform's 30% reserve leaves too few tracks there.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Take the clock nets off their non-default rule
# With double spacing, the leaf nets in the channels overflow, and the router then drops the rule one net
# at a time, repeating its congestion iterations for each.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "clock nets taken off their non-default rule: $cleared"

# Repair setup to the stage margin of +0.10 ns
# Detailed routing and extraction gained 0.16 ns on global routing in run part-route-4, and the set-up's slow
# corner now reads the kit's maximum RC as sign-off does (doc/floorplan.rst, stage margins).
set ::env(SETUP_SLACK_MARGIN) 0.10
