# Pin diodes

# Put a diode beside the first gate of every north and south input
# These pins reach the spine over 1.1 mm of TopMetal1 or channel wire, and no driver diffusion joins the
# net inside the block. The diode goes to the sink nearest the pin and is legalized with the rest. An input
# that reaches no gate needs none.
set block [ord::get_db_block]
set die_height [[$block getDieArea] yMax]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] > 0 && [$box yMax] < $die_height} {
    continue
  }

  # Leave the clock ports to the antenna repair after global route
  # A diode on a clock net stops the tree builder, which walks every cell on the net to its output.
  if {[$bterm getName] in {clk reg_clk bus_clk}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] - pin_x pin_y
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  if {$nearest eq ""} {
    continue
  }
  lassign $nearest - x y
  set diode [odb::dbInst_create $block $master pin_diode_[incr count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$bterm getNet]
}
global_connect
utl::info FLW 896 "$count pin diodes on the north and south inputs"
