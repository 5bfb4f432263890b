# Constraints shared by both modes, speed grade F85

# port environment
# The block's timing views are written without the driving cell, which would count into every
# arc of the view; the session that writes them sets drs_views.
if {![info exists ::drs_views]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10% either way.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# slew limit
# One limit at ss for every net, which also stands for the SRAM address and mask pins. The kit's view
# limits those to 0.04 ns, which no cell meets, so they are listed in the sign-off configuration.
set_max_transition 0.75 [current_design]

# clock domain crossings
# clk_core and clk_ring are asynchronous. Every crossing ends on a two-flop synchronizer or on data
# that the handshake holds still, so the path gets a bound in place of a period and no hold check.
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# same bound, from the ring side
set_max_delay 11.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# hold has no meaning between the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# hold has no meaning between the two clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# asynchronous resets
# Both resets are asserted at any time. Each clears its own domain at once and is released there
# through a synchronizer, and reaches the other domain only through two flops on that domain's
# clock, so their input paths get the crossing bound and no hold check. Each pin is timed from its
# own domain's clock, which gives its paths to the other domain's two flops a start; the bound
# replaces that clock's relation.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 11.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# released through a synchronizer
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
