kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Memory power of the specification's model at 983.04 MHz, scaled by 1,081.344 / 983.04
[power]
macro_mw.fakeram7_128x64 = 2.2
macro_mw.fakeregfile_32x46 = 1.65

# Speed grade 1,081.344 MHz, eight cycles per element sample as at 983.04 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.92477
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets at 65% and 40% of the grade's period, as at 983.04 MHz
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.6011]

[[timing.port]]
name = ["beam_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.3700]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6011]
output_ns = [0.0, 0.3700]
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

# Outline of mvdr_engine, fixed at RTL freeze: die 150.498 x 93.96 um (1.60:1), 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 14140.0
max = 14142.0
