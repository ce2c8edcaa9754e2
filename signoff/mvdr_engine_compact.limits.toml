kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.661]

[[timing.port]]
name = ["beam_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.407]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.661]
output_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_beam_interval_cycles"
max = 8

[[goal]]
figure = "bench_max_beam_latency_cycles"
max = 20

[[goal]]
figure = "beam_latency_spread_cycles"
value = "bench_max_beam_latency_cycles - bench_min_beam_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_max_weight_latency_cycles"
max = 512

# Outline of the chip's slot for each engine: die 138.888 x 86.4 um (1.61:1)
[[goal]]
figure = "die_area_um2"
min = 11999.0
max = 12000.0
