# Flat timing of nprach_top

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session ${mode}_$corner
set report $::env(FLAT_REPORTS)/$session.rpt
set summary $::env(FLAT_REPORTS)/$session.summary
set partitions {u_part0 u_part1 u_part2 u_part3}
set started [clock seconds]

proc progress {message} {
  puts "flat-timing $::session: $message"
  flush stdout
}

proc note {text} {
  set stream [open $::report a]
  puts $stream $text
  close $stream
}

proc stop {message} {
  progress "error: $message"
  note "error: $message"
  set stream [open $::summary w]
  puts $stream "error\t$message"
  close $stream
  exit 2
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input: '$path'"
  }
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc describe {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  format "%8.3f  %s -> %s" [get_property $path_end slack] $start $end
}

proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    return 0
  }
  set pins [get_pins -quiet -of_objects [$pin net] -filter "direction==input"]
  set ports [get_ports -quiet -of_objects [$pin net] -filter "direction==output"]
  return [expr {[llength $pins] + [llength $ports]}]
}

proc partition_of {name} {
  if {[regexp {^(u_part[0-3])/} $name -> partition]} {
    return $partition
  }
  return ""
}

file mkdir $::env(FLAT_REPORTS)
file delete -force $report $summary
note "nprach_top flat timing, mode $mode, corner $corner"
note "top netlist $::env(TOP_NETLIST)\npartition netlist $::env(PART_NETLIST)"
note "top parasitics $::env(TOP_SPEF)\npartition parasitics $::env(PART_SPEF)\n"

# Read the libraries
foreach library $::env(FLAT_LIBERTY) {
  need_file $library
  read_liberty $library
}

# Read both levels and link the top
need_file $::env(TOP_NETLIST)
need_file $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
sta::redirect_string_begin
set failed [catch {link_design -no_black_boxes nprach_top} result]
set messages [sta::redirect_string_end]
if {$failed || !$result} {
  set first [lindex [regexp -inline -line {^(Warning|Error).*$} "$messages\n$result"] 0]
  stop "link of nprach_top failed: $first"
}
set instances [get_cells -hierarchical *]
progress "linked [llength $instances] instances"

# Check that every copy is the partition module
set counts {}
foreach cell $instances {
  dict incr counts [partition_of [get_full_name $cell]]
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1} {
    stop "$partition is not in the top netlist"
  }
  set master [get_property $cell ref_name]
  if {$master ne "nprach_part" || ![get_property $cell is_hierarchical]} {
    stop "$partition resolves to $master as a leaf cell, not to the partition netlist"
  }
  set leaves [expr {[dict exists $counts $partition] ? [dict get $counts $partition] : 0}]
  if {$leaves == 0} {
    stop "$partition has no instances"
  }
  progress "$partition resolves to module $master with $leaves instances"
  note "$partition: module $master, $leaves instances"
}

# Read the parasitics, the top's and one copy per partition
# Capture the reader's messages, because a node that names no known pin or net is dropped with only a
# warning.
need_file $::env(TOP_SPEF)
need_file $::env(PART_SPEF)
sta::redirect_string_begin
set failed [catch {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
  }
} result]
set messages [sta::redirect_string_end]
if {$failed} {
  stop "read_spef failed: $result"
}
set lost [regexp -all -line {^Warning 1652: .*not found\.$} $messages]
set errors [regexp -all -line {^Error} $messages]
if {$errors} {
  stop "read_spef reported $errors errors, first: [lindex [regexp -inline -line {^Error.*$} $messages] 0]"
}
progress "parasitics read, $lost nodes naming no pin were dropped"

# Count drivers without parasitics by level
# A driver that reaches no load (a clock tree's dummy load or an unused port) has nothing to annotate, so
# it is left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unloaded 0
set missing {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section missing
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set level [partition_of $name]
  if {$level eq ""} {
    set level top
  }
  if {$section eq "missing"} {
    set loads [load_count $name]
    if {$loads} {
      dict lappend missing $level $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial"} {
    dict incr partial $level
  }
}
set partial_count [tcl::mathop::+ 0 {*}[dict values $partial]]
note "parasitics: $lost nodes dropped, $unloaded drivers without loads"
foreach level [concat top $partitions] {
  set count [expr {[dict exists $missing $level] ? [llength [dict get $missing $level]] : 0}]
  set part_count [expr {[dict exists $partial $level] ? [dict get $partial $level] : 0}]
  note "  $level: $count loaded drivers without parasitics, $part_count partially annotated"
  if {$count} {
    note "    first: [lrange [dict get $missing $level] 0 4]"
  }
}
note ""
if {[dict size $missing]} {
  set counts [dict map {level names} $missing { llength $names }]
  stop "drivers without parasitics by level: $counts"
}
if {$partial_count > $::env(FLAT_PARTIAL_MAX)} {
  stop "$partial_count partially annotated drivers ($partial), more than $::env(FLAT_PARTIAL_MAX) allowed"
}
progress "every loaded driver is annotated, $partial_count partially"

# Port budgets against the top's own registers
# The SDC sources the sign-off tool's sdc.tcl, whose at_mean_arrival takes the register nearest the mean clock
# arrival as the reference of every port budget. In the top's sign-off the partitions are macros, which that
# mean leaves out; flat, their registers would count and move the reference (in run flat-4 from about 1.96 to
# 1.66 ns at the fast corner, which read as hold misses on the top's input ports). Each time the SDC sources
# sdc.tcl, its register list is wrapped so that registers inside a partition are left out here too.
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    if {[info procs ::clock_arrival::latencies] eq ""} {
      stop "[lindex $args end] defines no ::clock_arrival::latencies, so port budgets cannot leave the partitions out"
    }
    if {[info procs ::clock_arrival::latencies_flat] ne ""} {
      rename ::clock_arrival::latencies_flat {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::latencies_flat $skip] {
        dict for {pin corners} $pins {
          if {[partition_of [sta::get_full_name $pin]] eq ""} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
    incr ::flat_wrapped
  }
  return $result
}
set ::flat_wrapped 0

# Read the constraints with the tree built
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
set sdc $::env(FLAT_CONSTRAINTS)/nprach_top.$mode.sdc
need_file $sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
note "constraints $sdc, clock_tree_built $::clock_tree_built"
if {[string trim $messages] ne ""} {
  note $messages
}
if {$failed} {
  stop "read_sdc $sdc failed: $result"
}
if {!$::flat_wrapped} {
  stop "$sdc did not source the sign-off tool's sdc.tcl, so its port budgets were not measured on the top's registers"
}
set unresolved [regexp -all -line {^Warning.*not found} $messages]
if {$unresolved} {
  stop "$unresolved objects in $sdc resolve to nothing flat"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  note "port budgets of $clock count from $pin"
  progress "port budgets of $clock count from $pin"
}
progress "constraints read"

# Check the constraints for gaps
sta::redirect_file_begin $::env(FLAT_REPORTS)/$session.check_setup
check_setup -verbose
sta::redirect_file_end
set stream [open $::env(FLAT_REPORTS)/$session.check_setup]
set checks [regexp -all -inline -line {^Warning.*$} [read $stream]]
close $stream
note "check_setup: [expr {[llength $checks] ? "\n  [join $checks "\n  "]" : "clean"}]\n"

# Summarize setup and hold
set figures {}
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  dict set figures $side [list [ns $worst] [ns $total] $failing]
  note "[expr {$side eq "max" ? "setup" : "hold"}]: worst slack [ns $worst], total negative slack [ns $total],\
    $failing failing endpoints"
}
progress "setup [dict get $figures max], hold [dict get $figures min]"

# Find the worst paths across the partition boundaries and inside them
# Every partition port is registered on both sides, so a path between two registers of one partition
# never leaves it.
set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
set inside {}
foreach cell [all_registers -cells] {
  if {[partition_of [get_full_name $cell]] ne ""} {
    lappend inside $cell
  }
}
sta::set_report_path_format full_clock_expanded
set crossing {}
set within {}
foreach side {max min} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  # The worst paths of the whole design, whatever their start and end, so that a failing endpoint is always
  # shown in full
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack] 0 4]
  note "five worst $label paths overall:"
  foreach path_end $ends {
    note "  [describe $path_end]"
  }
  note ""
  sta::redirect_file_append_begin $report
  sta::report_path_ends $ends
  sta::redirect_file_end

  set ends [lrange [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack] 0 4]
  note "five worst $label paths across a partition boundary:"
  foreach path_end $ends {
    note "  [describe $path_end]"
  }
  note ""
  dict set crossing $side none
  if {[llength $ends]} {
    dict set crossing $side [format %.3f [get_property [lindex $ends 0] slack]]
  }
  sta::redirect_file_append_begin $report
  sta::report_path_ends $ends
  sta::redirect_file_end

  # Report the worst path inside before the next search, which frees these paths
  set worst {}
  foreach path_end [find_timing_paths -from $inside -to $inside -path_delay $side -group_path_count 4 \
    -endpoint_path_count 1 -sort_by_slack] {
    set start [partition_of [get_full_name [get_property $path_end startpoint]]]
    if {$start ne "" && $start eq [partition_of [get_full_name [get_property $path_end endpoint]]]} {
      set worst $path_end
      break
    }
  }
  if {[llength $worst]} {
    note "worst $label path inside a partition:\n  [describe $worst]\n"
    dict set within $side [format %.3f [get_property $worst slack]]
    sta::redirect_file_append_begin $report
    sta::report_path_ends $worst
    sta::redirect_file_end
  } else {
    note "worst $label path inside a partition: none\n"
    dict set within $side none
  }
  progress "$label across [dict get $crossing $side], inside [dict get $within $side]"
}

# Write the summary line
set seconds [expr {[clock seconds] - $started}]
lassign [dict get $figures max] setup_worst setup_total setup_failing
lassign [dict get $figures min] hold_worst hold_total hold_failing
set met [expr {$setup_worst >= 0 && $hold_worst >= 0}]
set stream [open $summary w]
puts $stream [join [list [expr {$met ? "met" : "violated"}] $setup_worst $setup_total $setup_failing \
  $hold_worst $hold_total $hold_failing [dict get $crossing max] [dict get $crossing min] \
  [dict get $within max] [dict get $within min] $lost $partial_count $seconds] \t]
close $stream
progress "done in $seconds s"
exit [expr {$met ? 0 : 1}]
