# nprach_top scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name bus_clk -period 40.0 [get_ports bus_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold the chains in shift with the reset synchronizers bypassed, as the tester does.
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

# clk: scan chains 0 to 17 and the functional ports
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] ing_valid ing_data[*] ing_first ing_start[*] rpt_ready}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] ing_ready rpt_valid rpt_data[*]}]
set_input_delay {*}$outside -max 20.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 20.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# bus_clk: scan chains 18 and 19 and the beam bus
set outside [at_mean_arrival bus_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[18] scan_in[19] beam_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[18] scan_in[19] beam_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[18] scan_out[19] beam_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[18] scan_out[19] beam_out[*]}]

# reg_clk: scan chain 20 and the register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[20] csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[20] csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[20] csr_ack csr_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[20] csr_ack csr_rdata[*]}]

# Resets
# Bound each reset to one shift period and drop the hold check. The bypass takes it straight to the
# flip-flops, and the tester holds it still during shift.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n bus_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n bus_rst_n reg_rst_n}]

# Register port crossing
# reg_clk and clk stay asynchronous in shift mode too, and no scan chain runs between them. Bound the
# request, the held address and data, and the core reset into reg_clk to one shift period and drop their
# hold checks, as in the functional mode: two-stage synchronizers take the handshake.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
