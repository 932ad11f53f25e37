# Timing ECO on the routed database

# Load the routed design with sign-off's parasitics
# The flow's constraints come under ECO_SDC, with the clock tree built. Each corner reads the parasitics
# that sign-off extracted for it (ECO_SPEF_SLOW, ECO_SPEF_FAST), and repair estimates the nets it changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the nets that the ECO changes with the set-up's layer RC
# setRC.tcl sets the nominal values and then each corner's own (layer_rc_corners.tcl), so repair sees the slow
# corner's wires for setup and the fast corner's for hold. A set_layer_rc without -corner here would set every
# corner to the nominal values. The log shows every layer's values at both corners as the ECO uses them.
report_layer_rc -corner slow
report_layer_rc -corner fast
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
  if {![llength $loads]} {
    continue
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

# Repair
# Pins are not swapped, since a swapped pin leaves its net's extracted parasitics on the wrong pin.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
# Hold buffers are sized for delay, not load: in run part-eco-3 a delay cell that the last round added drove
# three registers 1.1 mm apart (310 fF against 300 fF). Repair the design rules once more behind them.
# This repair can stop on RSZ-0074, a net of the routed database whose global route it cannot rebuild (round 2
# of runs part-eco-3 and part-route-5, on nets it had not touched). It changed nothing in every round that
# finished, so the round then goes on without it, and sign-off judges the design rules.
if {[catch {repair_design -slew_margin 15 -cap_margin 15} message]} {
  if {![string match "*RSZ-0074*" $message] && ![string match "*global routes*" $message]} {
    error $message
  }
  utl::warn FLW 955 "design-rule repair after hold stopped and was skipped: $message"
}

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
# Rerouted nets can break the antenna rule again (run part-route-3 left 5 nets over it), so antennas are
# repaired and the nets routed again in the same session, up to three times, as the flow's routing step does.
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 30 -verbose 1]
detailed_route {*}$route_args
# A repair whose incremental global route stops on congestion (GRT-0232, as at the top in run top-route-3) is
# logged, and the nets are routed as they stand, so that the routed database is kept and sign-off judges it.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  if {[catch {repair_antennas} message]} {
    utl::warn FLW 955 "antenna repair stopped in round $round: $message"
    detailed_route {*}$route_args
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# Write the repaired design
# The database and the DEF, from which the GDS is written, come out ahead of extraction, since OpenRCX drops
# the router's minimum-area patches from the database: the ECO of run part-route-3 wrote its database after
# extracting and lost all 68,926 of them, which sign-off's routing and drc checks then found.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def

# Report on the flow's nominal extraction
# Sign-off times the result at its own corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
