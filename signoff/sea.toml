include = "signoff/sea.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low until then"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sea_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sea_shift.sdc"]

# Clock drivers
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "cfg_clk"
driver = "sg13g2_buf_8"

# Scan budgets
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]

# Shift-mode copies of the functional budgets
[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sp_in*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "sp_out*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drivers and loads of the other ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
