# Checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::failures {}
proc report_check {name problems} {
  if {[llength $problems]} {
    puts "check $name: FAIL"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [llength $problems] in all"
    }
    lappend ::failures $name
  } else {
    puts "check $name: pass"
  }
}

# Read the constraints with every STA warning counted
# OpenSTA only warns about a name that matches nothing, and the constraint then silently covers less.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_plain $id $message
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  lappend ::sdc_warnings "read_sdc stopped: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
report_check "constraints match ([file tail $::env(CHECK_SDC)])" $::sdc_warnings

# Look for unconstrained endpoints
# Two kinds of entries are allowed. An input that only set_max_delay bounds (an asynchronous reset) has
# no input delay by design, and scan pins drive nothing until the chains are stitched.
estimate_parasitics -placement
set setup_report $::env(OBJECTS_DIR)/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
  -generated_clocks > $setup_report
set channel [open $setup_report]
set setup_lines [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel

proc has_driver {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
proc bounded_only {port} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000]
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return [llength $ends]
}
proc unstitched_scan_pin {name} {
  set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $name]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ni {SCD SCE}} {
    return 0
  }
  return [expr {![has_driver [$iterm getNet]]}]
}
set setup_problems {}
set section ""
set unstitched_count 0
foreach line $setup_lines {
  if {![string match " *" $line]} {
    set section $line
    continue
  }
  set name [string trim $line]
  if {[string match "*missing set_input_delay*" $section] && [bounded_only $name]} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $section] && [unstitched_scan_pin $name]} {
    incr unstitched_count
    continue
  }
  lappend setup_problems "$section $name"
}
puts "  $unstitched_count scan pins not stitched yet"
report_check "timing setup" $setup_problems

# Check each supply net
set grid_problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend grid_problems "$net: $message"
  }
}
report_check "power grid" $grid_problems

# Check that a via of its own net lands on every SRAM supply shape
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set supply_problems {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      continue
    }
    set vias {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    set missed 0
    set shapes [$iterm getGeometries]
    foreach shape $shapes {
      set box [lindex $shape 1]
      set reached 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        incr missed
      }
    }
    if {$missed} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName]: $missed of [llength $shapes] shapes without a via"
    }
  }
}
report_check "SRAM supply pins" $supply_problems

# Check the macros against the die, the grid and each other
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set macro_problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_problems "$name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_problems "$name at ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}]) is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_problems "[$first getName] overlaps [$second getName]"
    }
  }
}

# Run the placement checker on the macros alone
# The standard cells are not legal yet after global placement, so this session deletes them first. It
# writes no database.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend macro_problems "check_placement: $message"
}
report_check "macros" $macro_problems

# Summarize
if {[llength $::failures]} {
  puts "gpl check: [llength $::failures] failed ([join $::failures {, }])"
  exit 1
}
puts "gpl check: all passed"
