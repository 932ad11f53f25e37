# Layer parasitics at sign-off's corners for the top's repairs
#
# Sign-off extracts the slow corner with maximum RC (capacitance times 1.12) and the fast corner with minimum
# RC (times 0.88), while the set-up's layer capacitance is OpenRCX's nominal fit. On the top, detailed routes
# also read more capacitance than global routes: at the 500 worst endpoints of run top-route-4, the extracted
# slack was 0.47 ns worse than the global-route slack on average and 0.89 ns at worst, and the capacitance of
# the nets on the worst path was 15 to 35% above its global-route estimate, before the factor 1.12. The top's
# repairs therefore read the slow corner's wire capacitance times TOP_SLOW_C_SCALE (1.12 for the corner and
# 1.15 for the routes, 1.29) and the fast corner's times 0.88. Resistance stays nominal at both.
#
# TopMetal1 carries the top's north and south pin wires over the partitions, and the set-up gives it no value.
# Its nominal values are OpenRCX's fit on the routed top (run top-route-4, 148 mm of wire, 0.0082 ohm/um and
# 0.1006 fF/um, runs/flow_figures.rst).
set slow_scale [expr {[info exists ::env(TOP_SLOW_C_SCALE)] ? $::env(TOP_SLOW_C_SCALE) : 1.29}]
set fast_scale 0.88
set setrc [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $setrc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line - layer res cap]} {
    set_layer_rc -corner slow -layer $layer -resistance $res -capacitance [expr {$cap * $slow_scale}]
    set_layer_rc -corner fast -layer $layer -resistance $res -capacitance [expr {$cap * $fast_scale}]
    incr scaled
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line - kind res cap]} {
    set_wire_rc $kind -corner slow -resistance $res -capacitance [expr {$cap * $slow_scale}]
    set_wire_rc $kind -corner fast -resistance $res -capacitance [expr {$cap * $fast_scale}]
    incr scaled
  }
}
close $setrc
if {$scaled != 7} {
  utl::error FLW 890 "corner_rc: $scaled layer and wire settings found in the set-up, 7 expected"
}
set_layer_rc -layer TopMetal1 -resistance 8.2E-06 -capacitance 1.006E-04
set_layer_rc -corner slow -layer TopMetal1 -resistance 8.2E-06 -capacitance [expr {1.006E-04 * $slow_scale}]
set_layer_rc -corner fast -layer TopMetal1 -resistance 8.2E-06 -capacitance [expr {1.006E-04 * $fast_scale}]
utl::info FLW 891 "wire capacitance scaled by $slow_scale at the slow corner and $fast_scale at the fast corner"
