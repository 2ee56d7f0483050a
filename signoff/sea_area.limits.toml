# Gladewater-SEA sign-off limits of the area-recovered block at 133 MHz, from release 3.1 on
# The requirements' limits, with the outline 20% smaller than the one frozen at the RTL freeze
# (1,562.40 x 1,041.60 um, 1,627,396 um2); the ratio and edges stay the requirements'

kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Port budgets in functional mode
[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sp_in*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "sp_out*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Throughput at the full window
[[goal]]
figure = "bench_cycles_per_point"
max = 256

# Outline of the area-recovered block, which the chip takes at either grade in the same place
[[goal]]
figure = "die_area_um2"
max = 1300000
