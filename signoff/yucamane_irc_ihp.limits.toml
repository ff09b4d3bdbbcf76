# Yucamane-IRC on IHP SG13G2: the specification's limits for the synthesized reference.

kind = "block"
kit = "ihp-sg13g2"
cells = 100000

# Clocks by mode
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 12.755
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

# Port budgets by interface and mode
[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = "vout_*"
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_mpixels_per_s"
min = 156.8

[[goal]]
figure = "bench_max_latency_clocks"
max = 10
