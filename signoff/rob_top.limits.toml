kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "slices_off", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "slices_off", "scan_shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "slices_off", "scan_shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "arr_*"
modes = ["func", "slices_off", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rel*"
modes = ["func", "slices_off", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_p*"
modes = ["func", "slices_off", "scan_shift", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "slices_off", "scan_shift", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_in_rate_pct"
min = 99.0

[[goal]]
figure = "bench_out_peak"
min = 2

[[goal]]
figure = "bench_inorder_latency_cycles"
max = 11
