# Top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid
# The TopMetal2 stripes are the block's supply pins. They cross the whole die from west to east and are fed
# at their west and east ends. TopMetal1 stripes join them to the rails, in the spine only, so that the rest of
# TopMetal1 stays free for the pin wires over the partitions.
define_pdn_grid -name spine -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid spine -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid spine -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 100.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid spine -layers {Metal1 TopMetal1}
add_pdn_connect -grid spine -layers {TopMetal1 TopMetal2}

# Join the partition supply pins
# A partition's TopMetal1 stripes are its supply pins, and every TopMetal2 stripe that crosses one drops a via.
define_pdn_grid -name partition -macro -cells nprach_part -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
