# Antenna diodes at the partition's inputs and at the SRAMs' inputs
#
# The top sees the partition through an abstract without antenna values, and its metal joins an input's gates
# inside the partition only at the pin. The top's check_antennas then sees no gate on such a net, and a long
# wire of the top can break the rule on a gate in here. Each input of the partition gets a diode beside its pin
# and one beside each gate that it drives, so that the gates are guarded whatever the top's route.
#
# An SRAM's own wire to its input gates is inside the macro, where check_antennas does not see it, and it takes
# up to 41% of the limit. Each SRAM input on a net with a driver other than a tie cell gets a diode beside the
# pin. A tie-driven input needs none, since the floorplan gives each such pin its own tie cell beside it.
#
# Diodes go in ahead of global routing, once the tree and its repair are done, and are then legalized with the
# rest. A diode on a clock net ahead of the tree would stop the tree builder, which walks every cell of a net.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  utl::error FLW 870 "no sg13g2_antennanp master"
}
set core [$block getCoreArea]
set halo_x [expr {round(4.80 * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round(7.56 * [$block getDbUnitsPerMicron])}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

proc ::part_diode_clamp {value low high} {
  expr {$value < $low ? $low : ($value > $high ? $high : $value)}
}

# Make a diode on net at (x, y), kept inside the core
proc ::part_diode_add {block master core net prefix x y} {
  set x [::part_diode_clamp $x [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
  set y [::part_diode_clamp $y [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  set name ${prefix}_[incr ::part_diode_count($prefix)]
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

proc ::part_diode_is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

array unset ::part_diode_count
set ::part_diode_count(pin_diode) 0
set ::part_diode_count(gate_diode) 0
set ::part_diode_count(sram_diode) 0

# Partition inputs: one diode beside the pin, one beside each gate
set pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  incr pins
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    utl::error FLW 871 "input [$bterm getName] has no placed pin"
  }
  ::part_diode_add $block $master $core $net pin_diode $pin_x $pin_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $master} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      # An SRAM input on a port net: the SRAM step below puts its diode
      continue
    }
    lassign [$iterm getAvgXY] - x y
    ::part_diode_add $block $master $core $net gate_diode $x $y
  }
}

# SRAM inputs: one diode beside each pin whose net has a driver other than a tie cell, outside the macro's halo
set tied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $halo_x - [$master getWidth]}]
  set x_high [expr {[$box xMax] + $halo_x}]
  set y_low [expr {[$box yMin] - $halo_y - $row_height}]
  set y_high [expr {[$box yMax] + $halo_y}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[::part_diode_is_tie $net]} {
      incr tied
      continue
    }
    lassign [$iterm getAvgXY] - x y
    # Step out of the macro and its halo across the nearest edge
    set steps [list \
      [list [expr {$x - [$box xMin]}] $x_low $y] \
      [list [expr {[$box xMax] - $x}] $x_high $y] \
      [list [expr {$y - [$box yMin]}] $x $y_low] \
      [list [expr {[$box yMax] - $y}] $x $y_high]]
    lassign [lindex [lsort -integer -index 0 $steps] 0] - x y
    ::part_diode_add $block $master $core $net sram_diode $x $y
  }
}
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
utl::info FLW 872 "antenna diodes: $::part_diode_count(pin_diode) beside the $pins input pins,\
 $::part_diode_count(gate_diode) beside their gates, $::part_diode_count(sram_diode) beside SRAM inputs\
 ($tied tie-driven SRAM inputs left without)"
