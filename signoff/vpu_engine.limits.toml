# engine partition limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M9"

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_mxfp8_sustained_pct"
min = 85.0

# outline at RTL freeze: 52% utilization, aspect at most 1.5 (89.712 x 125.550 um)
[[goal]]
figure = "die_area_um2"
max = 11263.4
