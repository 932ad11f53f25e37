# Top layer parasitics for estimation

# Set per-layer RC
# Metal2 to Metal5 take the mean of OpenRCX's least-squares fits on two routed tops, release 1.3's (run
# signoff-release-4) and commit 82f0f5f's (trial top-rc-1), which agree within 3.5% on every value. The
# spine's wiring gives Metal3 and Metal5 about 7% more capacitance than the partition's fit, and Metal2 and
# Metal4 about 18% less. Metal1, TopMetal1 and the vias keep the partition's values (flow/tech/setRC.tcl).
set_layer_rc -layer Metal1 -resistance 8.44E-04 -capacitance 1.07E-04
set_layer_rc -layer Metal2 -resistance 4.10E-04 -capacitance 1.175E-04
set_layer_rc -layer Metal3 -resistance 4.40E-04 -capacitance 2.057E-04
set_layer_rc -layer Metal4 -resistance 3.80E-04 -capacitance 1.075E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 2.031E-04
set_layer_rc -layer TopMetal1 -resistance 8.20E-06 -capacitance 1.006E-04

# Set vias
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# Set placement estimates
# The signal estimate is the four layers' values weighted by the top's routed length on each (Metal3 44%,
# Metal5 33%, Metal2 18%, Metal4 5%), with resistance raised for the vias as in the partition's set-up.
set_wire_rc -signal -resistance 5.89E-04 -capacitance 1.844E-04
set_wire_rc -clock -resistance 6.0E-04 -capacitance 1.44812E-04

# Set the slow and fast corners
# layer_rc_corners.tcl is generated beside this file in the top's platform folder by flow/tech/corner_rc.py.
source [file join [file dirname [info script]] layer_rc_corners.tcl]
