# SRAM port register skew

source $::env(FLOW_SCRIPTS)/sram_roles.tcl

# Find the registers that drive an SRAM's inputs
# Only these need the lag, for the SRAM's input hold. The read registers stay on the plain tree, because a
# lag there would come off every path from the read data into the logic.
proc wrapper_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $sram && [$other isOutputSignal] && [[$inst getMaster] isSequential]} {
        dict set found $inst 1
      }
    }
  }
  return [dict keys $found]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  utl::error FLW 811 "[$inst getName] has no clock pin"
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Measure the built tree at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Give every leaf net into the registers its own driver
# The delay cells are weak drivers, so a buffer drives the registers and the delay chain grows ahead
# of it.
set groups {}
dict for {role sram} [sram_roles] {
  set target [expr {[get_property [sta::find_pin [$sram getName]/A_CLK] arrival_max_rise] + 0.8}]
  set leaves {}
  foreach inst [wrapper_registers $sram] {
    set iterm [clock_iterm $inst]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {net iterms} $leaves {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] -> pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend pins [sta_pin $iterm]
    }
    set location [list [expr {$x / [llength $iterms] / double($dbu)}] [expr {$y / [llength $iterms] / double($dbu)}]]
    # Keep net names apart from instance names, since a SPEF reader takes node 'name:1' of such a net for a pin
    set name sram_skew_${role}_$index
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net]
    lappend groups [list $role $target $location $pins [get_pins -of_objects $buffer -filter "direction == input"]]
    incr index
  }
}

# Add delay cells until each group lags its SRAM by 0.8 ns
# Each round adds at most one cell to a group, the largest that still fits the shortfall, and measures
# again, because a cell's delay depends on its neighbours in the chain.
set tolerance 0.15
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set added 0
  set worst 0.0
  foreach group $groups {
    lassign $group role target location pins chain_input
    set shortfall [expr {$target - [mean_arrival $pins]}]
    set worst [expr {max($worst, abs($shortfall))}]
    if {$shortfall < $tolerance} {
      continue
    }
    if {$shortfall > 0.75} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$shortfall > 0.45} {
      set cell sg13g2_dlygate4sd2_1
    } else {
      set cell sg13g2_dlygate4sd1_1
    }
    insert_buffer -buffer_cell $cell -load_pins $chain_input -location $location \
      -buffer_name sram_skew_delay -net_name sram_skew_net
    incr added
  }
  puts "sram skew round $round: $added delay cells added, worst deviation [format %.3f $worst] ns"
  if {$added == 0} {
    break
  }
}

# Report the lag of each SRAM
estimate_parasitics -placement
dict for {role sram} [sram_roles] {
  set macro [get_property [sta::find_pin [$sram getName]/A_CLK] arrival_max_rise]
  set lags {}
  foreach group $groups {
    if {[lindex $group 0] eq $role} {
      lappend lags [expr {[mean_arrival [lindex $group 3]] - $macro}]
    }
  }
  puts [format "sram skew %s: SRAM clock %.3f ns, register lag %.3f to %.3f ns over %d leaf nets" $role $macro \
    [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags] [llength $lags]]
}
