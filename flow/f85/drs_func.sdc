# Functional mode, speed grade F85 (clk_core at 85 MHz)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 11.76 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# scan held off
# The block runs with scan shift and test bypasses off.
set_case_analysis 0 [get_ports scan_en]
# test bypasses off
set_case_analysis 0 [get_ports test_mode]

source flow/f85/drs_common.tcl

# clk_core ports
set core [at_mean_arrival clk_core]

# parser link, north edge
set_input_delay {*}$core -max 5.1 [get_ports {desc_valid desc_data[*] desc_now[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {desc_valid desc_data[*] desc_now[*]}]
set_output_delay {*}$core -max 5.1 [get_ports desc_ready]
set_output_delay {*}$core -min 0.0 [get_ports desc_ready]

# tagged descriptor, head return and release, south edge
set_input_delay {*}$core -max 5.8 [get_ports {tag_ready head_valid head_flow[*] head_time[*] rel_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {tag_ready head_valid head_flow[*] head_time[*] rel_ready}]
set_output_delay {*}$core -max 5.8 [get_ports {tag_valid tag_data[*] head_ready rel_valid rel_flow[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {tag_valid tag_data[*] head_ready rel_valid rel_flow[*]}]

# scan and test pins, west edge
# Chains 0 to 6 are on clk_core and chain 7 is on clk_ring. While the block runs, these pins get half
# the period.
set core_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5.88 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 5.88 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# clk_ring ports
set ring [at_mean_arrival clk_ring]

# register ring, west edge
set_input_delay {*}$ring -max 25.0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring -max 25.0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# ring scan chain
set_input_delay {*}$ring -max 25.0 [get_ports scan_in[7]]
set_input_delay {*}$ring -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring -max 25.0 [get_ports scan_out[7]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[7]]
