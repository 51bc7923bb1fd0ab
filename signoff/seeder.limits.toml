# Seeder limits, from the specification (long-life grade)

kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 32,000 standard cells (the sign-off allows 1.5 times this in the synthesized netlist)
cells = 32000

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 0.9

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 6.237
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["sc_clk"]
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.5]

# Scan shift at 20 MHz on every clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["link_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["sc_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.5]

# Functional port budgets, by interface
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["seed_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["sc_*"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# Scan shift: every port against the 50 ns test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_slice_cycles"
max = 6400

[[goal]]
figure = "bench_load_cycles"
max = 1024

# Outline fixed at RTL freeze: 2,340 x 1,170 um die (2:1, long side east-west)
[[goal]]
figure = "die_area_um2"
max = 2737800
