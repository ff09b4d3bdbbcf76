# Yucamane-IRC on sky130hd: the specification's limits for the block.

kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }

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
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_mpixels_per_s"
min = 156.8

[[goal]]
figure = "bench_max_latency_clocks"
max = 10

# Outline fixed at RTL freeze: die of 2,235.60 x 1,398.08 um
[[goal]]
figure = "die_area_um2"
min = 3125000
max = 3126000
