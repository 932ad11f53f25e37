# nprach_top constraints for the flow

# The flow repairs against the functional constraints with scan_en left free, so that the shift paths of
# the top's own chains get hold repair on the functional tree. Sign-off times each mode from its own file.
# The flow copies this file into its results, so the functional file is found from the project's root.
source $::env(PROJECT_ROOT)/constraints/nprach_top.func.sdc
unset_case_analysis [get_ports scan_en]

# Tighten the partitions' chain inputs
# On release 1.3's layouts the path from scan_in[4] into partition 1 read +0.220 ns at sign-off, which times
# the partition by its view, and -0.251 ns in flat timing, which times the partition's own clock tree and hold
# delay cell. The flow and its ECO repair chains 0 to 15, which enter the partitions, against a budget 0.6 ns
# longer than sign-off's.
set_input_delay {*}[at_mean_arrival clk] -max 5.454 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14] scan_in[15]}]
