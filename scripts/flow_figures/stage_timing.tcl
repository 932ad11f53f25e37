# Endpoint slack of one stage

proc fail {message} {
  puts stderr "stage timing: $message"
  exit 1
}

# Check the inputs
foreach name {ODB SDC LIBS SETRC PARASITICS CLOCKS OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set parasitics $::env(PARASITICS)
if {$parasitics ni {placement global_routing extracted}} {
  fail "unknown parasitics '$parasitics'"
}
set inputs [concat $::env(ODB) $::env(SDC) $::env(LIBS) $::env(SETRC)]
if {$parasitics eq "extracted"} {
  if {![info exists ::env(RCX_RULES)]} {
    fail "RCX_RULES is not set"
  }
  lappend inputs $::env(RCX_RULES)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set stage [file rootname [file tail $::env(ODB)]]
set output $::env(OUTPUT)
file mkdir [file dirname $output]
set_thread_count 4

# Read the slow corner and the database
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

source $::env(SETRC)
puts "stage timing: $stage, $parasitics parasitics, $::env(CLOCKS) clocks"

# Estimate or extract the parasitics
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    if {![grt::have_routes]} {
      fail "$::env(ODB) holds no global route"
    }
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
      fail "extraction failed: $message"
    }
    set spef [file rootname $output].spef
    write_spef $spef
    read_spef $spef
  }
}

# Read the constraints
# They come after the parasitics, because the port budgets take the clock arrival of a reference register
# when the SDC is read, and on a tree without wire load that register is another one (diagnosis top-diag-9).
# The project's SDC propagates the clocks itself once the tree is built. Other SDCs do not, so the
# clocks are propagated here as well.
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the layer and via RC of the set-up
# A layer's values are in ohm and fF per micron, and a via's in ohm.
if {$parasitics eq "extracted"} {
  set channel [open [file rootname $output].setrc w]
  puts $channel "layer\ttype\tresistance\tcapacitance"
  foreach layer [[ord::get_db_tech] getLayers] {
    set type [$layer getType]
    if {$type ni {ROUTING CUT}} {
      continue
    }
    set resistance [est::layer_resistance $layer [sta::cmd_scene]]
    if {$type eq "ROUTING"} {
      set capacitance [est::layer_capacitance $layer [sta::cmd_scene]]
      puts $channel [format "%s\t%s\t%.6g\t%.6g" [$layer getName] $type [expr {$resistance * 1e-6}] \
        [expr {$capacitance * 1e9}]]
    } else {
      puts $channel [format "%s\t%s\t%.6g\t0" [$layer getName] $type $resistance]
    }
  }
  close $channel
}

# Write the routed length, vias and extracted RC of every signal net
# Lengths run along the centre line from point to point of each wire path, so that the end extensions
# and patches count nowhere. Total capacitance includes the coupling capacitance, which timing treats as
# grounded.
if {$parasitics eq "extracted"} {
  set routing_layers {}
  set cut_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
      ROUTING {lappend routing_layers [$layer getName]}
      CUT {lappend cut_layers [$layer getName]}
    }
  }
  set units [$block getDbUnitsPerMicron]
  set channel [open [file rootname $output].wires w]
  puts $channel [join [concat net $routing_layers $cut_layers capacitance_ff resistance_ohm] "\t"]
  set written 0
  set unextracted 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[llength [$net getRSegs]] == 0} {
      incr unextracted
      continue
    }
    foreach name [concat $routing_layers $cut_layers] {
      set amount($name) 0
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set x [[$path cget -point] getX]
      set y [[$path cget -point] getY]
      while {[$paths getNextShape $shape]} {
        set next_x [[$shape cget -point] getX]
        set next_y [[$shape cget -point] getY]
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL"} {
            set via [$item getVia]
          }
          set cut [[[$via getBottomLayer] getUpperLayer] getName]
          incr amount($cut)
        } else {
          set layer [[$shape cget -layer] getName]
          set amount($layer) [expr {$amount($layer) + abs($next_x - $x) + abs($next_y - $y)}]
        }
        set x $next_x
        set y $next_y
      }
    }
    set row [list [$net getName]]
    foreach name $routing_layers {
      lappend row [format %.3f [expr {double($amount($name)) / $units}]]
    }
    foreach name $cut_layers {
      lappend row $amount($name)
    }
    set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    lappend row [format %.4f $capacitance] [format %.3f [$net getTotalResistance]]
    puts $channel [join $row "\t"]
    incr written
  }
  close $channel
  puts "stage timing: $written signal nets written, $unextracted routed nets without parasitics"
  if {$written == 0 || $unextracted > 0} {
    fail "extraction left routed signal nets without parasitics"
  }
}

# Write the setup slack of every constrained endpoint
set channel [open $output w]
puts $channel "# $::env(ODB) $parasitics"
set endpoints 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    continue
  }
  puts $channel [format "%s\t%.4f" [get_full_name $pin] $slack]
  incr endpoints
}
close $channel
if {$endpoints == 0} {
  fail "no constrained endpoint in $::env(ODB)"
}
report_worst_slack -max
report_tns -max
puts "stage timing: $endpoints endpoints written to $output"
