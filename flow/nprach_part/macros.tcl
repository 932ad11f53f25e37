# SRAM column and S1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Find the SRAMs
source $::env(FLOW_SCRIPTS)/sram_roles.tcl
set srams [sram_roles]
utl::info FLW 803 "SRAMs: [join [lmap {role inst} $srams {list $role [$inst getName]}] {, }]"

# Snap to the rows and sites
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place the outer column from both ends
# The storage SRAMs S0 and S2 face channel A, and the grid SRAMs G0 and G1 face channel B. A storage
# write-data or address net then reaches both of its column SRAMs from one channel, and no storage net has to
# cross a grid SRAM, over which no layer runs north to south (design review finding 18). S0 sits at the north
# edge with its pins down, and G1 at the spine edge with its pins up.
set s0 [dict get $srams S0]
set s2 [dict get $srams S2]
set g0 [dict get $srams G0]
set g1 [dict get $srams G1]
set s0_y [snap_down [expr {$core_top - [macro_height $s0]}] $core_bottom $row_height]
set g1_y $core_bottom
set g1_top [expr {$g1_y + [macro_height $g1]}]

# Split the rest into two channels
# S2 and G0 stand back to back, at least two halos apart, so that no row is left between them. Of the
# two rows nearest the even split, G0 takes the one that leaves the channels closer in height.
set pair_height [expr {[macro_height $s2] + [macro_height $g0] + 2 * $halo_y}]
set even_split [expr {$g1_top + ($s0_y - $g1_top - $pair_height) / 2.0}]
set best ""
foreach g0_y [list [snap_down $even_split $core_bottom $row_height] [snap_up $even_split $core_bottom $row_height]] {
  set s2_y [snap_up [expr {$g0_y + [macro_height $g0] + 2 * $halo_y}] $core_bottom $row_height]
  set imbalance [expr {abs(($s0_y - $s2_y - [macro_height $s2]) - ($g0_y - $g1_top))}]
  if {$best eq "" || $imbalance < [lindex $best 0]} {
    set best [list $imbalance $g0_y $s2_y]
  }
}
lassign $best - g0_y s2_y

# Place S1 in the north-east corner with its pins down
set s1 [dict get $srams S1]
set s1_x [snap_down [expr {$core_right - [macro_width $s1]}] $core_left $site_width]

# Place and fix them
set placements [list \
  $s0 $core_left $s0_y R0 \
  $s2 $core_left $s2_y MX \
  $g0 $core_left $g0_y R0 \
  $g1 $core_left $g1_y MX \
  $s1 $s1_x $s0_y R0]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Report the column
set channel_a [expr {$s0_y - $s2_y - [macro_height $s2] - 2 * $halo_y}]
set channel_b [expr {$g0_y - $g1_top - 2 * $halo_y}]
utl::info FLW 804 [format "channel A %.2f um, channel B %.2f um of rows between halos" $channel_a $channel_b]
foreach role {S0 S2 G0 G1 S1} {
  set inst [dict get $srams $role]
  set box [$inst getBBox]
  utl::info FLW 805 [format "%s %-40s %s (%.2f %.2f) (%.2f %.2f)" $role [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
