# Checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode [file rootname [file tail $::env(CHECK_SDC)]]
puts "gpl check: 3_3_place_gp.odb in $mode mode"

# Report each check and collect the failures
set ::failed {}
proc report_check {name problems} {
  if {[llength $problems] == 0} {
    puts "check $name: pass"
    return
  }
  puts "check $name: FAIL, [llength $problems] problems"
  foreach problem [lrange $problems 0 24] {
    puts "  $problem"
  }
  if {[llength $problems] > 25} {
    puts "  ..."
  }
  lappend ::failed $name
}

# Read the constraints and keep every STA warning
# A name that matches nothing is only a warning in OpenSTA, and the constraint then covers less than written.
set sdc_problems {}
rename ::sta::sta_warn ::sta::sta_warn_quiet
proc ::sta::sta_warn {id message} {
  upvar #0 sdc_problems problems
  lappend problems "STA-$id $message"
  ::sta::sta_warn_quiet $id $message
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  lappend sdc_problems "read_sdc: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_quiet ::sta::sta_warn
report_check "constraints match" $sdc_problems

# List the unconstrained endpoints
# check_setup also lists a clocked pin that only set_max_delay bounds, such as a partition's rst_n behind
# the raw reset port. Such an endpoint counts as constrained when every path to it is a path delay.
proc bounded_only {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    return 0
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1000]
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return [llength $ends]
}
estimate_parasitics -placement
set setup_file $::env(OBJECTS_DIR)/3_3_check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints > $setup_file
set stream [open $setup_file]
set lines [split [read $stream] "\n"]
close $stream
set endpoint_problems {}
set heading ""
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    set heading $line
    continue
  }
  set name [string trim $line]
  if {[string match "*unconstrained endpoints*" $heading] && [bounded_only $name]} {
    puts "  $name: bounded by set_max_delay only"
    continue
  }
  lappend endpoint_problems $name
}
report_check "unconstrained endpoints" $endpoint_problems

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}

# Check the partitions against the die, the placement grid and each other
# The placement grid is the site and row pitch of the spine rows, counted from the die origin.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set die [$block getDieArea]
set orientations {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
set macro_problems {}
if {[llength $partitions] != 4} {
  lappend macro_problems "[llength $partitions] partitions instead of 4"
}
foreach inst $partitions {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_problems "$name is [$inst getPlacementStatus]"
  }
  if {[dict exists $orientations $name] && [$inst getOrient] ne [dict get $orientations $name]} {
    lappend macro_problems "$name is [$inst getOrient] instead of [dict get $orientations $name]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_problems "$name leaves the die"
  }
  if {[$box xMin] % $site_width || [$box yMin] % $row_height} {
    lappend macro_problems [format "%s at (%.3f %.3f) is off the placement grid" $name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
foreach first $partitions {
  foreach second [lrange $partitions [expr {[lsearch $partitions $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_problems "[$first getName] overlaps [$second getName]"
    }
  }
}

# Check that every partition pin faces the spine on a routing track
set spine_bottom 0
set spine_top [$die yMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMax] <= [$die yMax] / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
foreach inst $partitions {
  set away 0
  set off_track 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      incr pins
      if {[$box yMax] < $spine_bottom || [$box yMin] > $spine_top} {
        incr away
      }
      set grid [$block findTrackGrid $layer]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[lsearch -exact -integer -sorted [$grid getGridX] $centre] < 0} {
        incr off_track
      }
    }
  }
  if {$away} {
    lappend macro_problems "[$inst getName]: $away of $pins pin shapes away from the spine"
  }
  if {$off_track} {
    lappend macro_problems "[$inst getName]: $off_track of $pins pin shapes off the routing tracks"
  }
}

# Check that no partition covers a spine row
foreach inst $partitions {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && \
        [$area yMin] < [$box yMax]} {
      lappend macro_problems "[$inst getName] covers row [$row getName]"
    }
  }
}
report_check "partition placement" $macro_problems

# Check every supply pin against its net
set supply_problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $type} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

# Check that TopMetal2 reaches every partition supply stripe
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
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
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName]: $missed of [llength $shapes] stripes without a via"
    }
  }
}

# Trace each grid from its TopMetal2 pins to every rail and cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend supply_problems "$net: $message"
  } elseif {$message ne "" && $message != 1} {
    lappend supply_problems "$net: check_power_grid returned $message"
  }
}
report_check "supplies connected" $supply_problems

# Summarize
if {[llength $::failed]} {
  puts "gpl check $mode: FAIL ([join $::failed {, }])"
  exit 1
}
puts "gpl check $mode: all passed"
