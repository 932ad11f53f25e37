# nprach_part functional mode

# clk
create_clock -name clk -period 9.708 [get_ports clk]
set_clock_uncertainty -setup 0.292 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift and the reset-synchronizer bypass off, because both are test-only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample port
set_input_delay {*}$outside -max 4.854 [get_ports {smp_valid smp_data[*] smp_first smp_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_data[*] smp_first smp_start}]
set_output_delay {*}$outside -max 4.854 [get_ports smp_ready]
set_output_delay {*}$outside -min 0.0 [get_ports smp_ready]

# Hopping table port
set_output_delay {*}$outside -max 4.854 [get_ports {hop_addr[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hop_addr[*]}]
set_input_delay {*}$outside -max 4.854 [get_ports {hop_offset[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {hop_offset[*]}]

# Noise floor and configuration
set_input_delay {*}$outside -max 4.854 [get_ports {nf_valid nf_floor[*] cfg_enable cfg_reps[*] cfg_format cfg_threshold[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {nf_valid nf_floor[*] cfg_enable cfg_reps[*] cfg_format cfg_threshold[*]}]

# Report port
set_output_delay {*}$outside -max 4.854 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {det_valid det_data[*]}]
set_input_delay {*}$outside -max 4.854 [get_ports det_ready]
set_input_delay {*}$outside -min 0.0 [get_ports det_ready]

# Scan chain ends
set_input_delay {*}$outside -max 4.854 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.854 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Core reset
# Bound the reset to one period and drop its hold check. It is asynchronous and only reaches the local
# synchronizer in this mode.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
