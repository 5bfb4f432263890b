# Scan shift mode, speed grade F85

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# shifting
# Every flop takes its scan input, and the clock gates and reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
# test bypasses on
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets high while it shifts, or the chains would be cleared.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

source flow/f85/drs_common.tcl

# clk_core ports
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {desc_valid desc_data[*] desc_now[*] tag_ready head_valid head_flow[*] head_time[*] rel_ready
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {desc_ready tag_valid tag_data[*] head_ready rel_valid rel_flow[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 25.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 25.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# clk_ring ports, with scan chain 7
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[7]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring -max 25.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 25.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs
