# Antenna diodes on the top's side of the partitions' Metal2 input pins, and at the top's own inputs
#
# Each input of the partition has a diode beside its pin inside the partition (flow/nprach_part/diodes.tcl),
# but the partition's router may join that diode through Metal3. The top's wire reaches a Metal2 pin on Metal1
# and Metal2, so while the top's Metal2 is etched the gates behind the pin see the top's wire with no diffusion
# joined. The strict antenna check (scripts/antenna_strict.sh) of run signoff-antenna-2's merged GDS found 18
# gates over 220 on Metal2, the worst 375.3, all of them on Metal2 inputs (nf_floor[9], nf_floor[25],
# smp_valid, smp_data[16] and smp_data[22] in several copies). A Metal4 input is joined by the top only on
# Metal4 and above, where the diode inside is joined too.
#
# Each Metal2 input pin of each partition, clock nets aside, gets an sg13g2_antennanp in the spine row next to
# the partition's edge, under the pin, where the top's Metal2 wire into the pin passes over it. The top's own
# inputs below TopMetal1 get a diode beside the pin and beside each gate (below). The diodes are legalised with
# every other cell locked, their nets routed again, antennas repaired, and the final database, netlist, DEF and
# parasitics written again, as the other ECO steps do.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set ::clock_tree_built 1

set block [ord::get_db_block]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  utl::error FLW 1030 "no sg13g2_antennanp master"
}

# The spine's lowest and highest rows, next to the south and north partitions
set lowest ""
set highest ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$lowest eq "" || $y < $lowest} {
    set lowest $y
  }
  if {$highest eq "" || $y > $highest} {
    set highest $y
  }
}

remove_fillers
global_route -start_incremental
set changed {}
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set south [expr {[[$inst getBBox] yMax] <= $die_middle}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set on_metal2 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal2"} {
          set on_metal2 1
        }
      }
    }
    if {!$on_metal2} {
      continue
    }
    incr pins
    lassign [$iterm getAvgXY] found x -
    if {!$found} {
      utl::error FLW 1031 "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set diode [odb::dbInst_create $block $master top_pin_diode_[llength $changed]]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$south ? $lowest : $highest}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend changed $diode
  }
}
utl::info FLW 1032 "[llength $changed] diodes beside $pins Metal2 input pins of the partitions"

# Input pins of the top
# The top is itself a hardened block, and its abstract carries no antenna values either, so the chip's antenna
# check and repair see no gate behind a pin of the top. Each input whose pin lies below TopMetal1 gets a diode
# beside its pin and one beside each gate that it drives, where no diode of its net stands within 10 um
# already (the antenna repairs' diodes among them). A north or south pin lies 1.1 mm from the nearest row,
# across a partition, so no diode can stand beside it; these inputs keep the diodes that placement put beside
# their gates (flow/nprach_top/diodes.tcl), and their nets are not routed again here. The partitions guard the
# gates behind their own pins. An input on
# TopMetal1 is left out: the chip's wire reaches it on the highest signal layer, at the same stage as the chip's
# driver. The clock tree is built by now, so bus_clk takes its diodes here as the other inputs do.
set near [expr {10 * [$block getDbUnitsPerMicron]}]
set row_x_max [[$block getDieArea] xMax]
set diode_count(input_pin_diode) 0
set diode_count(input_gate_diode) 0
set diode_count(no_row) 0
set top_inputs 0

# Add a diode on net at (x, y), kept within the rows, unless one of the net's diodes stands near it
proc ::eco_input_diode {block master net prefix x y} {
  upvar near near lowest lowest highest highest row_x_max row_x_max changed changed diode_count diode_count
  set x [expr {min(max($x, 0), $row_x_max - [$master getWidth])}]
  set y [expr {min(max($y, $lowest), $highest)}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $master} {
      lassign [[$iterm getInst] getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $near} {
        return
      }
    }
  }
  set diode [odb::dbInst_create $block $master ${prefix}_[incr diode_count($prefix)]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend changed $diode
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ni {INPUT INOUT} || [$bterm getSigType] in {POWER GROUND}} {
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
  if {$on_top_metal} {
    continue
  }
  incr top_inputs
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    utl::error FLW 1034 "input [$bterm getName] has no placed pin"
  }
  if {$pin_y < $lowest - $near || $pin_y > $highest + $near} {
    incr diode_count(no_row)
    continue
  }
  ::eco_input_diode $block $master $net input_pin_diode $pin_x $pin_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getMaster] eq $master || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    ::eco_input_diode $block $master $net input_gate_diode $x $y
  }
}
global_connect
utl::info FLW 1035 "top inputs below TopMetal1: $top_inputs; $diode_count(input_pin_diode) diodes beside their pins,\
 $diode_count(input_gate_diode) beside their gates; $diode_count(no_row) north and south inputs left as placed"

# Legalise the new diodes with every other cell locked
foreach inst [$block getInsts] {
  if {$inst in $changed} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route the diodes' nets again
set cleared 0
foreach inst $changed {
  set net [[$inst findITerm A] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1033 "wires cleared on $cleared nets"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_diodes_drc.rpt -droute_end_iter 30 -verbose 1]
route_and_check $route_args $::env(REPORTS_DIR)/eco_diodes_antennas.log "the diodes were routed"
filler_placement $::env(FILL_CELLS)
global_connect

# Write the final design as the ECO does, the database and DEF ahead of extraction
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
