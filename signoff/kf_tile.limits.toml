# kf_tile: one Kalman lane, hardened once and placed sixteen times

kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the tile's estimate of 25,000

[limits]
ir_drop_pct = 1.5              # the tile's share of 3% per rail; kf_refit holds the other 1.5%

[routing]
top_layer = "M6"

# clk: 1.0 GHz functional, 100 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# one Kalman step, from a stub at the tile port to written-back state and covariance
[[goal]]
figure = "bench_step_latency_cycles"
max = 20

# the same bound over every run of the tile bench, late stubs included
[[goal]]
figure = "bench_max_step_latency_cycles"
max = 20

# outline fixed at RTL freeze: 82.512 x 128.520 um, from 58% utilization
[[goal]]
figure = "die_area_um2"
max = 10605
