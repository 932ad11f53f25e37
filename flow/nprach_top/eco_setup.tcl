# Setup misses and unbuffered ports left on sign-off's extraction of the top's final layout
#
# The ECO rounds (flow/eco.tcl) size cells and buffer nets of several loads, but leave a gate that has no
# larger size in the kit where it drives a long wire to one load. In release 1.3's build (run
# signoff-release-4) the rounds ended with the noise estimator's magnitude-to-parts adders at -0.227 ns on
# sign-off's extraction (u_noise_est/parts[127]): on that path an sg13g2_o21ai_1 drove 74 fF of wire to one
# xnor at 0.95 ns, and the round's repair reported "Unable to repair all setup violations".
#
# This step reads sign-off's parasitics of the layout that eco_drive.tcl wrote (ECO_SPEF_SLOW, ECO_SPEF_FAST)
# and takes every setup path below ECO_SETUP_TARGET ns at the slow corner in the flow's constraints. On each,
# every output of a gate that is no buffer, inverter or clock gate and drives at least ECO_SETUP_CAP fF with a
# delay of at least ECO_SETUP_DELAY ns gets an sg13g2_buf_4 beside it, which takes over all the net's loads.
# The flow runs this step twice, each time on a new extraction, the second with ECO_SETUP_DELAY 0.25 ns and
# ECO_SETUP_CAP 20 fF.
#
# An input port that still drives a register directly gets an sg13g2_buf_2 beside its loads. The ECO rounds leave
# out a port buffer that would stand far from its loads (flow/nprach_top/eco_top.tcl, FLW 980), and in the same
# build that left scan_in[20] driving the first register of scan chain 20, 1,437 um from its pin, which
# sign-off's electrical check failed (port_buffers).
#
# A buffer on such a path that stands off the line from its driver to its next stage by at least
# ECO_DETOUR_MIN um (the two wires' Manhattan lengths against the direct one) makes the path run its wire out
# and back. Its next stage then gets an sg13g2_buf_8 of its own beside the driver, on the driver's net; the old
# buffer keeps its other loads. In the build of run signoff-antenna-2 the rounds ended with the report merge's
# data registers at -0.113 ns in sign-off (rpt_ready to u_report_merge/rpt_data[54]): the enable went from a
# buffer at x = 2,277 um back west to one at x = 1,914 um beside its other load and then 1,470 um east to the
# next stage, 1,104 um more than the direct wire.
#
# The new buffers are legalised with every other cell locked, their nets routed, antennas repaired, and the
# final database, netlist, DEF and parasitics written again. Where nothing is found, the layout is left as it
# was. A path below the target that has no such gate is logged (FLW 1012) and left to sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

set target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0.10}]
set min_cap [expr {[info exists ::env(ECO_SETUP_CAP)] ? $::env(ECO_SETUP_CAP) : 30.0}]
set min_delay [expr {[info exists ::env(ECO_SETUP_DELAY)] ? $::env(ECO_SETUP_DELAY) : 0.40}]
set detour_min [expr {[info exists ::env(ECO_DETOUR_MIN)] ? $::env(ECO_DETOUR_MIN) : 300.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path_report $::env(REPORTS_DIR)/eco_setup_paths.rpt

# The paths below the target, one for each endpoint
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max $target \
  -fields {cap fanout} -digits 4 > $path_report

# Find the buffers on a path's data stages (a list of {output pin, cell}) that stand off the line from their
# driver to their next stage by detour_min um or more; record each next stage's input pin in the dict named
# by result, with the driver's output pin and the buffer's instance
proc ::eco_setup_find_detours {block dbu detour_min stages result} {
  upvar 1 $result detours
  for {set i 1} {$i + 1 < [llength $stages]} {incr i} {
    lassign [lindex $stages $i] pin cell
    if {![string match sg13g2_buf_* $cell]} {
      continue
    }
    set driver_pin [lindex $stages [expr {$i - 1}] 0]
    set driver [$block findInst [file dirname $driver_pin]]
    set buffer [$block findInst [file dirname $pin]]
    set next [$block findInst [file dirname [lindex $stages [expr {$i + 1}] 0]]]
    if {"NULL" in [list $driver $buffer $next] || [[$next getMaster] isBlock]} {
      continue
    }
    # A driver that is itself bypassed no longer stands where it drives from
    set bypassed [lmap info [dict values $detours] {lindex $info 1}]
    if {[$driver getName] in $bypassed} {
      continue
    }
    set points {}
    foreach inst [list $driver $buffer $next] {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign $points a b c
    set via [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) \
      + abs([lindex $b 0] - [lindex $c 0]) + abs([lindex $b 1] - [lindex $c 1])}]
    set direct [expr {abs([lindex $a 0] - [lindex $c 0]) + abs([lindex $a 1] - [lindex $c 1])}]
    if {$via - $direct < $detour_min} {
      continue
    }
    # The next stage's input on the buffer's output net
    set buffer_net [[$buffer findITerm X] getNet]
    set load ""
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $buffer_net} {
        set load $iterm
      }
    }
    if {$load eq ""} {
      continue
    }
    dict set detours "[$next getName]/[[$load getMTerm] getName]" [list $driver_pin [$buffer getName] \
      [format %.0f [expr {$via - $direct}]]]
  }
}

# Read each path's data stages: from the startpoint's output to the arrival time
set outputs {}
set detours {}
set paths 0
set stages {}
set stream [open $path_report]
set start ""
set in_data 0
set found 0
foreach line [split [read $stream] \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set in_data 0
    set found 0
    set stages {}
    incr paths
    continue
  }
  if {[string match "*data arrival time*" $line] && $start ne ""} {
    ::eco_setup_find_detours $block $dbu $detour_min $stages detours
    if {$in_data && !$found} {
      utl::warn FLW 1012 "no gate to buffer on the path from $start"
    } elseif {!$in_data} {
      utl::error FLW 1013 "no data stage read on the path from $start in $path_report"
    }
    set start ""
    continue
  }
  if {$start eq ""} {
    continue
  }
  # Output lines carry fanout, capacitance (pF, the kit's Liberty unit), delay and time
  if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line \
      -> fanout cap delay time pin cell]} {
    set cap [expr {1000.0 * $cap}]
    if {!$in_data && [string first $start $pin] == 0} {
      set in_data 1
      continue
    }
    if {$in_data} {
      lappend stages [list $pin $cell]
    }
    if {$in_data && $cap >= $min_cap && $delay >= $min_delay && ![regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $cell]} {
      dict set outputs $pin [list $cell $cap $delay]
      set found 1
    }
  }
}
close $stream
utl::info FLW 1010 "$paths setup paths below $target ns; [dict size $outputs] gate outputs to buffer;\
 [dict size $detours] loads behind a detour"

# Input ports whose net reaches a register directly (the partitions aside)
set ports {}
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
  set registers 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  if {$registers} {
    dict set ports [$bterm getName] $loads
  }
}
utl::info FLW 1019 "[dict size $ports] input ports drive a register directly: [dict keys $ports]"

if {![dict size $outputs] && ![dict size $ports] && ![dict size $detours]} {
  utl::info FLW 1011 "no gate output, port or detour to buffer; the final layout stands as it was"
  exit
}

# Put a buffer beside each such output, driving all of its net's loads
remove_fillers
global_route -start_incremental
set changed {}
dict for {pin_name info} $outputs {
  lassign $info cell cap delay
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::error FLW 1014 "no instance pin $pin_name"
  }
  set net [$iterm getNet]
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      lappend loads [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    utl::warn FLW 1015 "$pin_name drives no instance load alone; left as it is"
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -load_pins $loads -buffer_name eco_setup_buffer -net_name eco_setup_net
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend changed $inst
    }
  }
  utl::info FLW 1016 "buffer behind $pin_name ($cell, [format %.1f $cap] fF, [format %.3f $delay] ns), [llength $loads] loads"
}

# Put a buffer beside the first load of each such port
dict for {port loads} $ports {
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend changed $inst
    }
  }
  utl::info FLW 1020 "buffer behind $port beside its [llength $loads] loads at ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]])"
}
# Drive each load behind a detour from a buffer of its own beside the driver, on the driver's net
set moved_nets {}
set detour_count 0
dict for {load_name info} $detours {
  lassign $info driver_pin buffer_name detour
  set driver_iterm [sta::sta_to_db_pin [get_pins $driver_pin]]
  set load_iterm [sta::sta_to_db_pin [get_pins $load_name]]
  if {$driver_iterm eq "" || $driver_iterm eq "NULL" || $load_iterm eq "" || $load_iterm eq "NULL"} {
    utl::error FLW 1021 "no instance pin $driver_pin or $load_name"
  }
  lappend moved_nets [$load_iterm getNet]
  # Names go on from those of an earlier round
  while {[$block findInst eco_detour_buffer_[incr detour_count]] ne "NULL" \
      || [$block findNet eco_detour_net_$detour_count] ne "NULL"} {}
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_detour_buffer_$detour_count]
  set net [odb::dbNet_create $block eco_detour_net_$detour_count]
  lassign [[$driver_iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$driver_iterm getNet]
  $load_iterm disconnect
  $load_iterm connect $net
  [$buffer findITerm X] connect $net
  lappend changed $buffer
  utl::info FLW 1022 "$load_name driven from a buffer beside $driver_pin in place of $buffer_name\
 ($detour um of detour)"
}
global_connect

utl::info FLW 1017 "[llength $changed] buffers added"

# Legalise the new buffers with every other cell locked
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

# Route the nets of the new buffers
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
foreach net $moved_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1018 "wires cleared on $cleared nets"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_setup_drc.rpt -droute_end_iter 30 -verbose 1]
route_and_check $route_args $::env(REPORTS_DIR)/eco_setup_antennas.log "the setup buffers were routed"
filler_placement $::env(FILL_CELLS)
global_connect

# Write the final design as the ECO does, the database and DEF ahead of extraction
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
write_def $::env(RESULTS_DIR)/6_final.def
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
