include = "signoff/drs.limits.toml"
design = "$build/p4/design.json"

[vars]
build = "build"

[files]
synth = "$build/p4/synth.v"
def = "$build/p4/final.def"
gds = "$build/p4/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/drs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drs_shift.sdc"]

# SRAMs, with run-time copies of their LEFs that give each input pin a gate area for the antenna rule
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The kit's SRAM view limits the address and mask pins to 0.04 ns, which no cell meets at ss. They are held to the SDC's limit of 0.75 ns instead, and a buffer drives each pin from beside it."

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "outside pins, asserted at any time. Each pin clears its own domain at once and is released there through a two-stage reset synchronizer. It reaches the other domain (the ring node's view of the core reset, and each half of the register bridge) only through two flops on that domain's clock, which assert it as well as release it in step with that clock, so no flop of a running domain captures a reset edge of the other."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.request", "u_ring.u_bridge.acknowledge"]
reason = "the register bridge's four-phase handshake, each level through a drs_sync on the far side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.held_write", "u_ring.u_bridge.held_address", "u_ring.u_bridge.held_data", "u_ring.u_bridge.answer_data", "u_ring.u_bridge.answer_error"]
reason = "words that the bridge holds while its request or acknowledge is high, copied on the synchronized level"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched into eight chains after global placement. The RTL ties scan_out low."

# a single flow at line rate, in a bench of its own beside the locked one
[[extra_bench]]
top = "drs_line_rate_tb"
files = ["tests/drs_line_rate_tb.sv"]
plusargs = ["+test=one_flow", "+test=two_flows"]

[power]
mode = "func"
workload = "test=workload"

# D4's own outline, tighter than the base's
[[goal]]
figure = "die_area_um2"       # at most 3,800 x 1,216 um, the widest outline that 45% starting utilization with seven macros may give
max = 4620000
