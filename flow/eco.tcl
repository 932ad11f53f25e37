# Timing ECO on the routed database

# Load the routed design with sign-off's parasitics
# The flow's constraints come under ECO_SDC, with the clock tree built. Each corner reads the parasitics
# that sign-off extracted for it (ECO_SPEF_SLOW, ECO_SPEF_FAST), and repair estimates the nets it changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
report_tns

# Note the cells before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the routed design
# Fill cells come out first, so that new and resized cells find room, and every old cell is locked so that
# only those move.
remove_fillers
global_route -start_incremental

# Buffer every input port that meets logic directly
# The scan inputs are joined to their chains after the flow buffers the ports.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  set first [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && ([string match sg13g2_buf_* $first] || [string match sg13g2_dlygate* $first])} {
    continue
  }
  lassign [$bterm getFirstPinLocation] - x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_2 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 5.0}]] \
    -load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -buffer_name port_buffer -net_name port_buffer_net
  utl::info FLW 953 "buffer added behind [$bterm getName]"
}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal

# Legalize what changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 951 "[llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Clear the wires of every net on a changed cell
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
utl::info FLW 952 "wires cleared on $cleared nets"

# Route the changed nets
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Report and write the repaired design
# The report is on the flow's nominal extraction; sign-off times the result at its own corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_spef $::env(RESULTS_DIR)/6_final.spef
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
