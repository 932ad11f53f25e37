# Global route setup

# Give the pin wires all of TopMetal1
# The north and south pins sit on the free TopMetal1 tracks over the partitions, up to three to a 7.2 um
# routing tile, and run straight to the spine. The platform's 30% reserve leaves two, and the rest overflow.
set_global_routing_layer_adjustment TopMetal1 0.0

# Open the spine's horizontal layers
# The beam bus, the partitions' port nets and the top's own wiring all run west to east in the spine, and near
# its centre they fill it. With the platform's reserve, and still with 5%, global routing pushed the pin wires
# of the north and south edges sideways over the partitions instead, where no layer runs west to east.
set_global_routing_layer_adjustment Metal1 0.2
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Take the clock nets off their non-default rule
# With double spacing, the spine's leaf nets overflow, and the router drops the rule one net at a time.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "clock nets taken off their non-default rule: $cleared"

# Stop setup repair at the stage margin
set ::env(SETUP_SLACK_MARGIN) -0.45
