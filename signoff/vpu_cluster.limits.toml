# cluster top limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

# clocks: scan shift first, then the ring clock, then the core clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

# issue and result ports, west edge
[[timing.port]]
name = ["issue_*", "result_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# AXI4 subordinate, north edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# register ring, south edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_mxfp8_sustained_pct"
min = 85.0

# outline at RTL freeze: 1.25 times as wide as high, channels of at most 12 um (347.568 x 278.640 um)
[[goal]]
figure = "die_area_um2"
max = 96846.4
