# boryeong-drs derivative A60: the specification's limits for the block in the area-recovery outline (one level, flat)
kind = "block"
kit = "sky130hd"
cells = 68000                 # ceiling: twice the planned 34,000 standard cells

[[corner]]
name = "ss_100C_1v60"         # setup with OCV, and hold
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"         # hold
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0             # static drop per rail

[routing]
top_layer = "met4"            # signals on met1 to met4
top_supply_layer = "met5"     # met5 carries the chip grid

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 12.0           # longest bound on a crossing or an asynchronous input

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.82             # 78 MHz
uncertainty_ns = [0.05, 0.4]
[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 50.0              # 20 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.4]

# clocks, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0              # 20 MHz
uncertainty_ns = [0.05, 0.4]

# port budgets, functional mode
[[timing.port]]
name = ["desc_*"]             # parser link, north edge
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
[[timing.port]]
name = ["tag_*", "head_*", "rel_*"]   # buffer manager links, south edge
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
[[timing.port]]
name = ["ring_*"]             # register ring, west edge
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
[[timing.port]]
name = ["scan_*"]             # scan ports while the block runs
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_mpps"         # FIGURE mpps from the sustained workload
min = 19.5

[[goal]]
figure = "die_area_um2"       # outline from 60% starting utilization, about 3.93 mm2
max = 3960000
