# Layer parasitics for estimation

# Set per-layer RC
# Resistance follows OpenRCX with the kit's extraction rules: 0.44 ohm/um on Metal2 to Metal5 at the
# 0.21 um minimum width, Metal1 from the technology LEF's 0.135 ohm/sq at 0.16 um, and 20 ohm a via as the
# LEF gives. The platform's correlation had 2.5 to 5.7 times that wire resistance and a tenth of the via
# resistance, which made every long net look several times slower after global route. Capacitance on Metal2
# to Metal5 is the least-squares fit of OpenRCX's extraction of the routed partition (run part-route-2,
# 45,368 signal nets, runs/flow_figures.rst): the platform's values were 18% and 28% high on Metal2 and Metal4
# and 55% low on Metal5 (0.086 against 0.193 fF/um), where the long wires run. Metal1 capacitance is scaled
# from Metal2 by the technology LEF's ratio (0.74), because the platform's fit came out negative and set it to
# 1e-10.
set_layer_rc -layer Metal1 -resistance 8.44E-04 -capacitance 1.07E-04
set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.44E-04
set_layer_rc -layer Metal3 -resistance 4.40E-04 -capacitance 1.92E-04
set_layer_rc -layer Metal4 -resistance 4.40E-04 -capacitance 1.30E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.93E-04
# TopMetal1 carries the top's north and south pin wires over the partitions. Its values are OpenRCX's fit with
# the kit's rules on the routed top (run top-route-4, 148 mm of TopMetal1 wire, runs/flow_figures.rst).
set_layer_rc -layer TopMetal1 -resistance 8.20E-06 -capacitance 1.006E-04

# Set vias
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Set placement estimates
# A placed net has no layers yet, so its resistance is the lower metals' plus a share for its vias.
set_wire_rc -signal -resistance 6.0E-04 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 6.0E-04 -capacitance 1.44812E-04

# Set the slow and fast corners
# layer_rc_corners.tcl is generated beside this file at platform build time by flow/tech/corner_rc.py, from
# these nominal values and the kit's maximum and minimum extraction rules.
source [file join [file dirname [info script]] layer_rc_corners.tcl]
