# Yellowwood-USID block: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 20000

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ahb"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Parser interface, west edge
[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bubble_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Results, east edge
[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite and interrupt, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 16

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# Outline at RTL freeze: the partitions and channels, 247.968 x 247.590 um
[[goal]]
figure = "die_area_um2"
max = 61395
