# After global placement

# Free the beam bus reset, which pre_place.tcl held out of global placement's repairs
unset_dont_touch [get_nets bus_rst_sync_n]

# Stitch the top's own chains
source $::env(FLOW_SCRIPTS)/chains.tcl

# Legalize before repair
# Global placement leaves the pin buffers of the north and south edges next to their pins, over the
# partitions and in the channels, up to 1.1 mm from the nearest row. Repair then sizes for wires that
# legalization would change again.
detailed_placement
estimate_parasitics -placement

# Connect the supplies of the port and chain buffers
global_connect

# Drop the beam stage fences
# The stages are down, and check_placement stops on a fence whose rows do not start at the core's bottom edge.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  utl::info FLW 881 "fence [$region getName] removed after global placement"
  odb::dbRegion_destroy $region
}
