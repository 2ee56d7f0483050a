# Gladewater-SEA sign-off limits of the area-recovered block at 150 MHz, from release 3.1 on
# The 150 MHz grade's limits, energy goal included, with the outline 20% smaller than the one
# frozen at the RTL freeze (1,562.40 x 1,041.60 um, 1,627,396 um2); the ratio and edges stay the
# requirements'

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
period_ns = 6.667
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

# Power, from release 2.1 on: the whole workload run in the functional mode at the typical corner
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

# Energy of one image point on the workload at 150 MHz. Release 2.0 took 101.3 nJ (61.00 mW);
# from release 2.1 on, the grade takes 8% less.
[[goal]]
figure = "energy_per_point_nj"
value = "power_mw * period_ns * bench_cycles_per_point * 0.001"
max = 93.5
