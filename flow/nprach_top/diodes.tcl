# Pin buffers and diodes

# Put the buffer of every north and south TopMetal1 pin under its pin at the spine's edge
# The pin's wire then runs straight down its own TopMetal1 track to the spine, and the buffer's other net
# takes the spine's horizontal layers. Left to the placer, the buffers sat up to 400 um from their pins, and
# global routing stepped those wires sideways over the partitions (run top-route-1, 69 overflows). The
# buffers stay FIRM through legalization and the tree, and the repair after the tree releases them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [[$block getDieArea] yMax]
set lowest ""
set highest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$lowest eq "" || [$box yMin] < [[$lowest getBBox] yMin]} {
    set lowest $row
  }
  if {$highest eq "" || [$box yMin] > [[$highest getBBox] yMin]} {
    set highest $row
  }
}
set site [[$lowest getSite] getWidth]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk reg_clk bus_clk}} {
    continue
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box yMin] > 0 && [$pin_box yMax] < $die_height} {
    continue
  }
  set on_top_metal 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set on_top_metal 1
      }
    }
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {!$on_top_metal || [llength [$net getITerms]] != 1 || [llength $buffers] != 1} {
    continue
  }
  set buffer [lindex $buffers 0]
  set row [expr {[$pin_box yMin] > 0 ? $highest : $lowest}]
  set origin [$row getOrigin]
  set width [[$buffer getMaster] getWidth]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
  set x [expr {[lindex $origin 0] + round(($x - [lindex $origin 0]) / double($site)) * $site}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [lindex $origin 1]
  $buffer setPlacementStatus FIRM
  incr moved
}
utl::info FLW 897 "$moved pin buffers put under their TopMetal1 pins at the spine's edge"

# Pin diodes
# Put a diode beside the first gate of every north and south input
# These pins reach the spine over 1.1 mm of TopMetal1 or channel wire, and no driver diffusion joins the
# net inside the block. The diode goes to the sink nearest the pin and is legalized with the rest. An input
# that reaches no gate needs none.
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
