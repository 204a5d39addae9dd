kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the 12,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.0              # the top's share of the 3 % static drop

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS
[[timing.clock]]
name = "clk_main"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# PORTS
[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "l2b*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_2"
load_ff = 20

# LATENCY AND THROUGHPUT
[[goal]]
figure = "bench_max_grant_cycles"            # core request to grant, without contention
max = 13

[[goal]]
figure = "bench_max_contended_grant_cycles"  # four cores on one Modified line
max = 128

[[goal]]
figure = "bench_lookups_per_kcycle"          # four slices on spread addresses, run 'workload'
min = 2000
