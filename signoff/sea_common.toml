# Gladewater-SEA sign-off settings shared by every layout

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Hand-off views committed in $committed_dir (a top configuration sets it), which the release build
# writes anew
[[rebuilt]]
committed = "$committed_dir/sea.lef"
built = "$views_dir/sea.lef"

[[rebuilt]]
committed = "$committed_dir/*.lib"
built = "$views_dir/*.lib"

[[rebuilt]]
committed = "$committed_dir/*.sdc"
built = "$views_dir/*.sdc"

[[rebuilt]]
committed = "$committed_dir/sea_setpoint_pins.csv"
built = "$views_dir/sea_setpoint_pins.csv"

[[rebuilt]]
committed = "$committed_dir/sea_scan_chains.csv"
built = "$views_dir/sea_scan_chains.csv"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low until then"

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

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]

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

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_request_q", "u_reg_file.acknowledge_q"]
reason = "the four-phase request and acknowledge levels each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write_q", "u_reg_bridge.held_wdata_q", "u_reg_bridge.held_address_q"]
reason = "held words of the configuration side, stable from the request until the core's acknowledge has been seen to fall"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data_q"]
reason = "read data held by the core from its acknowledge until the bridge's request has fallen"

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "asynchronous core reset, released through a two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_config_reset.stage1_q", "u_config_reset.stage2_q"]
reason = "asynchronous configuration reset, released through a two-flop reset synchronizer on cfg_clk"

# Resets in the shift mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "cfg_rst_n"]
reason = "under scan_mode each reset bypasses its synchronizer and reaches every flip-flop of its domain from the port; the tester holds both resets inactive through shift and capture"

# Unused write-data bits
[[allow]]
what = "unread_input"
names = ["reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has bits above 25, so the bridge holds only reg_wdata[25:0]"
