# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(PART_ODB)

# Propagate the clock once the tree is built
set stage [file rootname [file tail $::env(PART_ODB)]]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
log_cmd read_sdc $::env(VIEW_SDC)

# Read the extracted parasitics of the final database, or estimate them
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(PART_ODB)].spef
if {[file exists $spef]} {
  log_cmd read_spef $spef
} else {
  estimate_parasitics -placement
}
utl::info FLW 834 "views from $stage, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}], parasitics [expr {[file exists $spef] ? {extracted} : {estimated}}]"

# Find the port registers
# A port register is a flip-flop whose data pin an input port reaches, or whose output reaches an output port,
# through buffers only. The clock, reset and scan ports are left out.
proc is_buffer {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [$bterm getName] in {clk rst_n scan_en}
        || [string match scan_* [$bterm getName]]} {
      continue
    }
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        if {[string match sg13g2_sdf* $master]} {
          if {($input && [[$iterm getMTerm] getName] eq "D") || (!$input && [$iterm isOutputSignal])} {
            dict set found [$inst getName] 1
          }
        } elseif {[is_buffer $master] && [$iterm isInputSignal] == $input} {
          foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && [$other isInputSignal] != $input
                && ![dict exists $seen [$next getName]]} {
              dict set seen [$next getName] 1
              lappend nets $next
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Give the clock-tree-path arcs the port registers' mean clock arrival
# write_timing_model gives them the earliest and the latest register of the partition, the latest being an
# SRAM input register that the partition's tree clocks late on purpose. The top's tree balances its registers
# to these arcs, and the top's registers talk to the partition's port registers, so both arcs carry the port
# registers' mean arrival. The data arcs keep the latency of their own registers.
proc set_port_register_latency {view} {
  set registers [port_registers]
  if {[llength $registers] < 100} {
    utl::error FLW 835 "only [llength $registers] port registers found"
  }
  set falling [expr {[get_property [get_clocks clk] period] / 2.0}]
  set rise 0.0
  set fall 0.0
  foreach name $registers {
    set pin [get_pins $name/CLK]
    set rise [expr {$rise + [get_property $pin arrival_max_rise]}]
    set fall [expr {$fall + [get_property $pin arrival_max_fall] - $falling}]
  }
  set rise [format %.5f [expr {$rise / [llength $registers]}]]
  set fall [format %.5f [expr {$fall / [llength $registers]}]]
  set stream [open $view]
  set text [read $stream]
  close $stream
  set count 0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    incr count [regsub "(timing_type : $type;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]*(\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]*(\")" \
      $text "\\1$rise\\2$fall\\3" text]
  }
  if {$count != 2} {
    utl::error FLW 836 "found $count clock-tree-path arcs in $view, expected 2"
  }
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
  utl::info FLW 837 "clock-tree-path arcs set to the mean arrival of [llength $registers] port registers: rise $rise ns, fall $fall ns"
}

set view $::env(VIEW_FILE)
file mkdir [file dirname $view]

# Write the timing model of the one corner loaded
# The clock's source latency stays out of the arcs, because the top builds its own tree to the clk pin.
if {[file extension $view] eq ".lib"} {
  set corner $::env(CORNERS)
  set_clock_latency -source 0 [all_clocks]
  log_cmd write_timing_model -library_name nprach_part_$corner -cell_name nprach_part $view
  utl::info FLW 831 "timing view of the $corner corner in $view"
  set_port_register_latency $view
  exit
}

# Write the abstract
# The partition routes on Metal1 to Metal5, so those layers are obstructed over the whole outline. TopMetal1 keeps only the supply stripes, which are pins, and the rest is free for the top.
set raw [file rootname $view].raw.lef
log_cmd write_abstract_lef -bloat_occupied_layers $raw
set stream [open $raw]
set text [read $stream]
close $stream

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstruction "    LAYER $layer ;\n     RECT  $outline ;\n"
}
append obstruction "  END\n"
if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
  utl::error FLW 832 "no obstruction section in $raw"
}

set stream [open $view w]
puts -nonewline $stream $text
close $stream
file delete $raw
utl::info FLW 833 "abstract in $view, Metal1 to Metal5 obstructed over $outline"
