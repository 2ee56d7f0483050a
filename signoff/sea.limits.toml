# Gladewater-SEA sign-off limits, from the requirements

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

# Outline at the RTL freeze: the core at 53% starting utilization of the synthesized cell and
# macro area (822,675 um2), the die at 1.5:1 around it with its margin, and room for snapping
# the outline to the row and site grid
[[goal]]
figure = "die_area_um2"
max = 1640000
