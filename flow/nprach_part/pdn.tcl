# Partition power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The TopMetal1 stripes are the partition's supply pins, so the top can reach them from TopMetal2.
# They take about 6% of the TopMetal1 tracks and leave the rest to the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Bridge the rails to Metal5 with Metal4
# Metal5 runs parallel to the rails, and pdngen can't repair the rails under Metal5 stripes when the
# rails connect straight to TopMetal1. Thin Metal4 stripes cost under 3% of the Metal4 tracks.
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -spacing 2.0 -pitch 75.6 -offset 30.0
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 1.78 -pitch 75.6 -offset 15.12 -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supplies (VDD!, VDDARRAY! and VSS!) run upright on Metal4. Metal5 stripes cross them every
# 16 um, so each VDD! band (38.8 um at the pin edge) takes at least two.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
