# Drivers over the slew or capacitance limit on sign-off's extraction of the top's final layout
#
# The ECO's design-rule repair (flow/eco.tcl) times the nets that it makes without parasitics (EST-0027: wire
# load models), and the last round's new nets are never timed on an extraction before sign-off. In run
# top-route-8b the second round put wire13778, an sg13g2_buf_1 at x = 93 um, on scan_en's tree to drive
# 1.9 mm of the spine to fanout12814 and fanout13268: sign-off read a slew of 3.125 ns against 2.507 ns on
# five pins and 0.49 pF against 0.30 pF at its output. This step reads sign-off's parasitics of the layout
# that the ECO rounds and eco_ports.tcl wrote (ECO_SPEF_SLOW, ECO_SPEF_FAST), finds every pin over the slew
# limit less ECO_DRIVE_MARGIN percent, or over its capacitance limit, and sizes up the buffer or inverter that
# drives the net, one size at a time, until the net passes or the largest size stands. Sizing adds no net, so
# every net stays timed on the extraction. The changed cells are legalised with every other cell locked, their
# nets routed again and their antennas repaired, and the final database, netlist, DEF and parasitics written
# again. Where nothing is over, the layout is left as it was. A driver that is no buffer or inverter is
# logged (FLW 987) and left to sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set margin [expr {[info exists ::env(ECO_DRIVE_MARGIN)] ? $::env(ECO_DRIVE_MARGIN) : 15.0}]
set block [ord::get_db_block]
set check_report $::env(REPORTS_DIR)/eco_drive_check.rpt

# Pins over the limits: the slew limit tightened by the margin, the capacitance limits as they stand
proc over_pins {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 985 "unparsed line in $report: $line"
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# The instance that drives a pin's net
proc net_driver {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::error FLW 986 "no instance pin $pin_name"
  }
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# The next larger size of a buffer or inverter, or "" at the largest
proc next_size {master} {
  if {![regexp {^(sg13g2_(buf|inv))_(\d+)$} $master -> family - size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\\d+)\$" $name -> other] && $other > $size && [dbGetMaster $name] ne "NULL"} {
      lappend sizes $other
    }
  }
  if {![llength $sizes]} {
    return ""
  }
  return ${family}_[lindex [lsort -integer $sizes] 0]
}

proc dbGetMaster {name} {
  return [[ord::get_db] findMaster $name]
}

set_max_transition [expr {(1.0 - $margin / 100.0) * [sta::max_slew_check_limit]}] [current_design]
set changed {}
set left {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set pins [over_pins $check_report]
  utl::info FLW 988 "pass $pass: [llength $pins] pins over the limits ($margin% slew margin): [lrange $pins 0 9]"
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach pin $pins {
    set inst [net_driver $pin]
    if {$inst ne "NULL"} {
      dict set drivers [$inst getName] $inst
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set larger [next_size $master]
    if {$larger eq ""} {
      if {$name ni $left} {
        lappend left $name
        utl::warn FLW 987 "$name ($master) drives a net over the limits and has no larger size here"
      }
      continue
    }
    replace_cell $name $larger
    utl::info FLW 989 "$name sized from $master to $larger"
    if {$inst ni $changed} {
      lappend changed $inst
    }
    incr sized
  }
  if {!$sized} {
    break
  }
}
utl::info FLW 990 "[llength $changed] drivers sized up, [llength $left] left to sign-off"

if {![llength $changed]} {
  utl::info FLW 991 "no driver over the limits; the final layout stands as the ECO wrote it"
  exit
}

# Legalise the sized cells with every other cell locked
remove_fillers
global_route -start_incremental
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

# Route the nets of the sized cells again
set cleared 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
utl::info FLW 992 "wires cleared on $cleared nets"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drive_drc.rpt -droute_end_iter 30 -verbose 1]
route_and_check $route_args $::env(REPORTS_DIR)/eco_drive_antennas.log "the sized drivers were routed again"
filler_placement $::env(FILL_CELLS)
global_connect

# Write the final design as the ECO does, the database and DEF ahead of extraction
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
