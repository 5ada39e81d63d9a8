kind = "block"
kit = "ihp-sg13g2"
cells = 31000                    # planned size; the synthesized netlist may hold 1.5 times that

[limits]
ir_drop_pct = 3.0                # static drop per rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

# CORE CLOCK, 136 MHz in functional mode, 25 MHz in scan shift and scan capture
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.352
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# RING CLOCK, 25 MHz and asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# SYMBOL INPUT, west edge
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

# LLR OUTPUT, notch inner edges
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 10

# RING, SCAN, RESETS and every port in the test modes, south edge, against the ring clock
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT AND LATENCY, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_cycles_per_symbol"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 24

# OUTLINE, the frozen L of release 1.0, kept so that stepping B0 drops into the same place
[[goal]]
figure = "die_area_um2"
max = 2843000

# POWER, typical corner on the full-rate workload: 10% below the 58.99 mW of release 1.1
[[goal]]
figure = "power_mw"
max = 53.0
