kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.4

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at 56% utilization: routed cell area of the frozen RTL plus eight 128x64 macros, over the core
[[goal]]
figure = "die_area_um2"
max = 11700
