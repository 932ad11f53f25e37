# Global route setup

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

# Repair setup to zero
# With the wire resistance taken from extraction, global-route parasitics read close to sign-off's, which came
# out 0.3 ns worse than global route in run part-route-2.
set ::env(SETUP_SLACK_MARGIN) 0.0
