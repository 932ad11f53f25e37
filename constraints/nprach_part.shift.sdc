# nprach_part scan shift mode

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold the chains in shift with the reset synchronizer bypassed, as the tester does.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Scan chain ends
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {smp_valid smp_data[*] smp_first smp_start hop_offset[*] nf_valid nf_floor[*]
  cfg_enable cfg_reps[*] cfg_format cfg_threshold[*] det_ready}]
set functional_outputs [get_ports {smp_ready hop_addr[*] det_valid det_data[*]}]
set_input_delay {*}$outside -max 20.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 20.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# Core reset
# Bound the reset to one period and drop its hold check. The bypass takes it straight to every
# flip-flop, and the tester holds it still during shift.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
