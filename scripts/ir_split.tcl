# Static IR drop per level

proc fail {message} {
  puts "ir-split: FAIL $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

foreach name {IR_LEVEL IR_ODB IR_LIBS IR_SDC IR_OUT IR_SUPPLY IR_LIMIT_PCT IR_ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(IR_LEVEL)
set supply $::env(IR_SUPPLY)
set limit_pct $::env(IR_LIMIT_PCT)
set out $::env(IR_OUT)
file mkdir $out
if {$level ni {part top}} {
  fail "unknown level $level"
}

# Read the design
require_file $::env(IR_ODB)
require_file $::env(IR_SDC)
foreach lib $::env(IR_LIBS) {
  require_file $lib
}
puts "ir-split: $level reads $::env(IR_ODB)"
read_db $::env(IR_ODB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Propagate the clocks once a tree exists
# The SDC reads this flag, and a placed database has no clock buffers yet.
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $::env(IR_SDC)

# Set the activity
# Every signal net toggles IR_ACTIVITY times per clock cycle, and the clocks twice. Propagating an input
# activity instead inflates the multipliers' XOR trees, whose product registers then read over 30 times
# the power of a register that only sees its clock.
set_power_activity -global -activity $::env(IR_ACTIVITY)

# Load the partitions at the top
# The partition's Liberty view has no power data, so each instance draws the power that the partition's own
# run found.
set partitions {}
if {$level eq "top"} {
  require_file $::env(IR_PART_POWER)
  set handle [open $::env(IR_PART_POWER)]
  set part_power [string trim [read $handle]]
  close $handle
  if {![string is double -strict $part_power] || $part_power <= 0} {
    fail "no partition power in $::env(IR_PART_POWER)"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nprach_part"} {
      lappend partitions [$inst getName]
      set_pdnsim_inst_power -inst [$inst getName] -power $part_power
    }
  }
  if {[llength $partitions] != 4} {
    fail "expected four nprach_part instances, found [llength $partitions]"
  }
  puts [format "ir-split: %d partitions at %.1f mW each" [llength $partitions] [expr {$part_power * 1e3}]]
}

# Report the power
report_power -format json > $out/power.json
set handle [open $out/power.json]
set json [read $handle]
close $handle
if {![regexp {"Total": \{[^\}]*"total": ([-+.0-9eE]+)} $json -> own_power]} {
  fail "no total in $out/power.json"
}
report_power > $out/power.rpt
set total_power [expr {$own_power + [llength $partitions] * ($level eq "top" ? $part_power : 0.0)}]
puts [format "ir-split: %s power %.1f mW of its own cells, %.1f mW in all" $level \
  [expr {$own_power * 1e3}] [expr {$total_power * 1e3}]]
if {$level eq "part"} {
  set handle [open $out/power.txt w]
  puts $handle $own_power
  close $handle
}

# Place the feed points
# The partition is fed along its TopMetal1 pins, one point wherever a TopMetal2 stripe of the same net
# crosses it in the top. The top is fed at both ends of every TopMetal2 stripe, at the die edge.
set pitch [expr {$::env(IR_FEED_PITCH) * $dbu}]
set die [$block getDieArea]
proc feed_points {net_name voltage file_name} {
  global block level pitch dbu die
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set points {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$level eq "part"} {
          if {$y1 - $y0 > $x1 - $x0} {
            for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
              lappend points [list [expr {($x0 + $x1) / 2}] $y $width]
            }
          } else {
            for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
              lappend points [list $x [expr {($y0 + $y1) / 2}] $width]
            }
          }
        } elseif {$x0 == [$die xMin] && $x1 == [$die xMax]} {
          set y [expr {($y0 + $y1) / 2}]
          lappend points [list [expr {$x0 + $width / 2}] $y $width]
          lappend points [list [expr {$x1 - $width / 2}] $y $width]
        }
      }
    }
  }
  set handle [open $file_name w]
  foreach point $points {
    lassign $point x y size
    puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($size) / $dbu}] $voltage]
  }
  close $handle
}

# Solve each rail
set rows {}
set failures {}
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  set source_file $out/$net_name.vsrc
  if {[info exists ::env(IR_VSRC_$net_name)] && $::env(IR_VSRC_$net_name) ne ""} {
    require_file $::env(IR_VSRC_$net_name)
    file copy -force $::env(IR_VSRC_$net_name) $source_file
  } else {
    feed_points $net_name $voltage $source_file
  }
  set handle [open $source_file]
  set count [llength [split [string trim [read $handle]] "\n"]]
  close $handle
  if {[file size $source_file] == 0} {
    fail "$level $net_name has no feed points in $source_file"
  }
  puts "ir-split: $net_name fed at $count points"

  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set start [clock seconds]
  utl::teeStringBegin
  set code [catch {analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $out/$net_name.voltage.csv \
                     -error_file $out/$net_name.errors.txt} message]
  set report [utl::teeStringEnd]
  if {$code} {
    fail "analyze_power_grid on $net_name: $message"
  }
  if {![regexp {Worstcase IR drop: *([-+.0-9eE]+) V} $report -> grid_drop]} {
    fail "no IR report for $net_name"
  }
  puts "ir-split: $net_name solved in [expr {[clock seconds] - $start}] s"

  # Take the worst terminal of each load group
  # A VSS terminal rises above 0 V as far as a VDD terminal falls below the supply.
  set worst [dict create]
  set handle [open $out/$net_name.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    set instance [lindex $fields 0]
    set drop [expr {abs($voltage - [lindex $fields 5])}]
    set group [expr {$instance in $partitions ? "partition pins" : "own cells"}]
    if {![dict exists $worst $group] || $drop > [dict get $worst $group]} {
      dict set worst $group $drop
    }
  }
  close $handle
  if {[dict size $worst] == 0} {
    fail "no terminal voltages in $out/$net_name.voltage.csv"
  }
  # Add every node of the grid
  # psm gives a macro terminal as one node, so the worst over the whole grid, which contains the TopMetal2
  # vias on the partition pins, bounds the partition pins from above.
  dict set worst "any grid node" [expr {abs($grid_drop)}]

  foreach group [lsort [dict keys $worst]] {
    set drop [dict get $worst $group]
    set pct [expr {100.0 * $drop / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "fail"}]
    lappend rows [list $level $net_name $group [format %.2f [expr {$drop * 1e3}]] [format %.3f $pct] \
      "$limit_pct %" $verdict]
    if {$verdict eq "fail"} {
      lappend failures [format "%s %s %s %.3f %% over %s %%" $level $net_name $group $pct $limit_pct]
    }
  }
}

# Write the table
set handle [open $out/table.txt w]
foreach row $rows {
  set line [format "%-6s %-4s %-15s %9s %8s %7s %s" {*}$row]
  puts $handle $line
  puts $line
}
close $handle

if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "ir-split: $level PASS"
