# fre_tile: one descent stage, hardened once and placed twelve times in fre_top
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# latency cap of one stage, registered ports included
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# one sample per lane per cycle, sustained
[[goal]]
figure = "bench_lane_rate_pct"
min = 100

# outline fixed at RTL freeze: 68.04 um square, core at 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4600
max = 4660
