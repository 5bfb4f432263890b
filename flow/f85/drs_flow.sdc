# Functional constraints for placement and repair, speed grade F85

# scan enable left free
# The sign-off modes hold scan_en at 0 or 1. The flow leaves it free so that placement and repair
# see the scan paths beside the functional ones, and hold is repaired on the chains too.
source flow/f85/drs_func.sdc
unset_case_analysis [get_ports scan_en]

# scan enable into the ring domain
# scan_en is timed against clk_core, so its paths to the clk_ring flops of chain 7 take the 11 ns
# crossing bound on top of the reference register's tree latency. Neither sign-off mode times them,
# since both hold scan_en constant. Left in, they made repair string buffers on scan_en, and were
# the only paths under 0 (-0.119 ns at routed estimates) in the layout that first padded o21ai_0.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ring]
