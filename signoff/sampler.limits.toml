kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fill"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# REQUEST, RESULT AND FILL PORTS
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.69]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# OUTLINE AT RTL FREEZE
# Square die that gives 52% start utilization with the partitions placed.
[[goal]]
figure = "die_area_um2"
max = 102541

# HIT THROUGHPUT AND LATENCY
[[goal]]
figure = "hit_throughput_margin"
value = "bench_hit_pixels_per_kcycle - 250 * bench_taps_per_cycle"
min = 0

[[goal]]
figure = "hit_latency_margin"
value = "bench_hit_latency_cycles - 16 / bench_taps_per_cycle"
max = 22
