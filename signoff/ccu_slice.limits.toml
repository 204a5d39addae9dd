kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the 16,000-cell estimate

[limits]
ir_drop_pct = 2.0              # the slice's share of the 3 % static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_main"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# LATENCY
[[goal]]
figure = "bench_max_slice_grant_cycles"   # slice input to grant, without contention
max = 7
