# Saury-MW top level: targets from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["req0_*", "req1_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["fill0_*", "fill1_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["m0_ar*", "m1_ar*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["cfg_h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

[[goal]]
figure = "bench_bursts_per_cycle"
min = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

[[goal]]
figure = "bench_fill_latency_cycles"
max = 11

# Outline at RTL freeze: 2:1 die around two rows of four slices
[[goal]]
figure = "die_area_um2"
max = 162895
