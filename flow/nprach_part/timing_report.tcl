# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SCRIPTS)/sram_roles.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set corner slow

# Summarize setup and hold
puts "timing report: $report"
set channel [open $report w]
puts $channel "nprach_part placed timing, [file tail $::env(RESULTS_DIR)/3_place.odb], estimated parasitics"
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts $channel [format "setup at %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $setup_worst $setup_total]
puts $channel [format "hold at fast: worst slack %.3f ns" $hold_worst]
close $channel

# List the worst endpoints
report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

# Name the read, address and write-data paths of each SRAM
dict for {role inst} [sram_roles] {
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  foreach {label pattern} {read A_DOUT* address A_ADDR* write_data A_DIN*} {
    set selected {}
    foreach pin $pins {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend selected $pin
      }
    }
    set channel [open $report a]
    puts $channel "\n$role [$inst getName]: worst $label path"
    close $channel
    if {$label eq "read"} {
      report_checks -scenes $corner -path_delay max -through $selected -format full -digits 3 >> $report
    } else {
      report_checks -scenes $corner -path_delay max -to $selected -format full -digits 3 >> $report
    }
  }
}
puts "timing report: done"
