# Top layer parasitics for estimation

# Set per-layer RC
# These are the partition's values (flow/tech/setRC.tcl) with Metal2 to Metal5 scaled to OpenRCX's fit on the
# routed top. On release 1.3's top (run signoff-release-4, 32,959 signal nets) the fit read, against the
# partition's values, Metal2 capacitance x 1.218, Metal3 x 0.932, Metal4 x 1.207 with resistance x 1.212, and
# Metal5 x 0.935, where the partition's own fit lies within 5%. With the partition's values, global routing read
# the top's noise-estimator and ingress paths up to 1.2 ns faster than the detailed route did.
set_layer_rc -layer Metal1 -resistance 8.44E-04 -capacitance 1.07E-04
set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.754E-04
set_layer_rc -layer Metal3 -resistance 4.40E-04 -capacitance 1.789E-04
set_layer_rc -layer Metal4 -resistance 5.333E-04 -capacitance 1.569E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.805E-04
set_layer_rc -layer TopMetal1 -resistance 8.20E-06 -capacitance 1.006E-04

# Set vias
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Set placement estimates
# The signal estimate is the partition's scaled by the mean of the four layers' factors (C x 1.073, R x 1.053).
set_wire_rc -signal -resistance 6.32E-04 -capacitance 1.857E-04
set_wire_rc -clock -resistance 6.0E-04 -capacitance 1.44812E-04

# Set the slow and fast corners
# layer_rc_corners.tcl is generated beside this file in the top's platform folder by flow/tech/corner_rc.py.
source [file join [file dirname [info script]] layer_rc_corners.tcl]
