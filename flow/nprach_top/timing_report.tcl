# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set stream [open $report w]
puts $stream "nprach_top after detailed placement: setup at the slow corner, hold at the fast corner,"
puts $stream "placement parasitics and ideal clocks\n"
close $stream

# Summarize setup and hold
utl::redirectFileAppendBegin $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
utl::redirectFileEnd

# Count the failing endpoints by clock and by unit
set clocks {}
set units {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1] {
  dict incr clocks [get_name [get_property $path endpoint_clock]]
  regexp {^[^/]+} [get_full_name [get_property $path endpoint]] unit
  dict incr units $unit
}
set stream [open $report a]
puts $stream "\nfailing setup endpoints by clock: [expr {[dict size $clocks] ? $clocks : "none"}]"
puts $stream "failing setup endpoints by unit: [expr {[dict size $units] ? $units : "none"}]\n"
close $stream

# Report the worst paths of each group
utl::redirectFileAppendBegin $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 2 -digits 3
utl::redirectFileEnd
utl::info FLW 891 "placed timing in $report"
