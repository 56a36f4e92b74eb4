kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0, "sky130_sram_1kbyte_1rw1r_8x1024_8" = 5.0 }

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# STATION INPUTS
[[timing.port]]
name = "st*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# CANDIDATE OUTPUTS
[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 25.0

# REGISTER PORT
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_seeds_per_crossing_per_lane"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 18

# OUTLINE
# The die of the 46% starting-utilization floorplan, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 5640000
