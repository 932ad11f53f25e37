# Cells synthesis must keep

# Keep the SRAMs and the clock gates
# The floorplan is built around all five SRAMs, so none may be swept while the RTL does not read it yet.
setattr -set keep 1 t:RM_IHPSG13_1P_*
setattr -set keep 1 t:sg13g2_slgcp_1
