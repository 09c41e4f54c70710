kind = "block"
kit = "asap7"
cells = 48000

# static drop, the tile share of 3% per rail (top 2.5%)
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sustained throughput from the workload run
[[goal]]
figure = "bench_symbols_per_tile_cycle"
min = 0.88

# tile outline fixed at RTL freeze, 56% starting utilization: 39.744 x 84.0 um
[[goal]]
figure = "die_area_um2"
max = 3339
