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

# Supply feed points
# The chip grid's TopMetal2 straps run west to east, VSS and VDD in turn every 75.6 um (each
# net every 151.2 um), and feed the block where they cross its TopMetal1 straps of the same net.
[power]
sources.VSS = [
    ["TopMetal1", 25.6, 25.6], ["TopMetal1", 101.2, 25.6], ["TopMetal1", 176.8, 25.6], ["TopMetal1", 252.4, 25.6], ["TopMetal1", 328.0, 25.6], ["TopMetal1", 403.6, 25.6], ["TopMetal1", 479.2, 25.6], ["TopMetal1", 554.8, 25.6], ["TopMetal1", 630.4, 25.6], ["TopMetal1", 706.0, 25.6], ["TopMetal1", 781.6, 25.6], ["TopMetal1", 857.2, 25.6], ["TopMetal1", 932.8, 25.6], ["TopMetal1", 1008.4, 25.6], ["TopMetal1", 1084.0, 25.6], ["TopMetal1", 1159.6, 25.6], ["TopMetal1", 1235.2, 25.6], ["TopMetal1", 1310.8, 25.6], ["TopMetal1", 1386.4, 25.6], ["TopMetal1", 1462.0, 25.6], ["TopMetal1", 1537.6, 25.6],
    ["TopMetal1", 25.6, 176.8], ["TopMetal1", 101.2, 176.8], ["TopMetal1", 176.8, 176.8], ["TopMetal1", 252.4, 176.8], ["TopMetal1", 328.0, 176.8], ["TopMetal1", 403.6, 176.8], ["TopMetal1", 479.2, 176.8], ["TopMetal1", 554.8, 176.8], ["TopMetal1", 630.4, 176.8], ["TopMetal1", 706.0, 176.8], ["TopMetal1", 781.6, 176.8], ["TopMetal1", 857.2, 176.8], ["TopMetal1", 932.8, 176.8], ["TopMetal1", 1008.4, 176.8], ["TopMetal1", 1084.0, 176.8], ["TopMetal1", 1159.6, 176.8], ["TopMetal1", 1235.2, 176.8], ["TopMetal1", 1310.8, 176.8], ["TopMetal1", 1386.4, 176.8], ["TopMetal1", 1462.0, 176.8], ["TopMetal1", 1537.6, 176.8],
    ["TopMetal1", 25.6, 328.0], ["TopMetal1", 101.2, 328.0], ["TopMetal1", 176.8, 328.0], ["TopMetal1", 252.4, 328.0], ["TopMetal1", 328.0, 328.0], ["TopMetal1", 403.6, 328.0], ["TopMetal1", 479.2, 328.0], ["TopMetal1", 554.8, 328.0], ["TopMetal1", 630.4, 328.0], ["TopMetal1", 706.0, 328.0], ["TopMetal1", 781.6, 328.0], ["TopMetal1", 857.2, 328.0], ["TopMetal1", 932.8, 328.0], ["TopMetal1", 1008.4, 328.0], ["TopMetal1", 1084.0, 328.0], ["TopMetal1", 1159.6, 328.0], ["TopMetal1", 1235.2, 328.0], ["TopMetal1", 1310.8, 328.0], ["TopMetal1", 1386.4, 328.0], ["TopMetal1", 1462.0, 328.0], ["TopMetal1", 1537.6, 328.0],
    ["TopMetal1", 25.6, 479.2], ["TopMetal1", 101.2, 479.2], ["TopMetal1", 176.8, 479.2], ["TopMetal1", 252.4, 479.2], ["TopMetal1", 328.0, 479.2], ["TopMetal1", 403.6, 479.2], ["TopMetal1", 479.2, 479.2], ["TopMetal1", 554.8, 479.2], ["TopMetal1", 630.4, 479.2], ["TopMetal1", 706.0, 479.2], ["TopMetal1", 781.6, 479.2], ["TopMetal1", 857.2, 479.2], ["TopMetal1", 932.8, 479.2], ["TopMetal1", 1008.4, 479.2], ["TopMetal1", 1084.0, 479.2], ["TopMetal1", 1159.6, 479.2], ["TopMetal1", 1235.2, 479.2], ["TopMetal1", 1310.8, 479.2], ["TopMetal1", 1386.4, 479.2], ["TopMetal1", 1462.0, 479.2], ["TopMetal1", 1537.6, 479.2],
    ["TopMetal1", 25.6, 630.4], ["TopMetal1", 101.2, 630.4], ["TopMetal1", 176.8, 630.4], ["TopMetal1", 252.4, 630.4], ["TopMetal1", 328.0, 630.4], ["TopMetal1", 403.6, 630.4], ["TopMetal1", 479.2, 630.4], ["TopMetal1", 554.8, 630.4], ["TopMetal1", 630.4, 630.4], ["TopMetal1", 706.0, 630.4], ["TopMetal1", 781.6, 630.4], ["TopMetal1", 857.2, 630.4], ["TopMetal1", 932.8, 630.4], ["TopMetal1", 1008.4, 630.4], ["TopMetal1", 1084.0, 630.4], ["TopMetal1", 1159.6, 630.4], ["TopMetal1", 1235.2, 630.4], ["TopMetal1", 1310.8, 630.4], ["TopMetal1", 1386.4, 630.4], ["TopMetal1", 1462.0, 630.4], ["TopMetal1", 1537.6, 630.4],
    ["TopMetal1", 25.6, 781.6], ["TopMetal1", 101.2, 781.6], ["TopMetal1", 176.8, 781.6], ["TopMetal1", 252.4, 781.6], ["TopMetal1", 328.0, 781.6], ["TopMetal1", 403.6, 781.6], ["TopMetal1", 479.2, 781.6], ["TopMetal1", 554.8, 781.6], ["TopMetal1", 630.4, 781.6], ["TopMetal1", 706.0, 781.6], ["TopMetal1", 781.6, 781.6], ["TopMetal1", 857.2, 781.6], ["TopMetal1", 932.8, 781.6], ["TopMetal1", 1008.4, 781.6], ["TopMetal1", 1084.0, 781.6], ["TopMetal1", 1159.6, 781.6], ["TopMetal1", 1235.2, 781.6], ["TopMetal1", 1310.8, 781.6], ["TopMetal1", 1386.4, 781.6], ["TopMetal1", 1462.0, 781.6], ["TopMetal1", 1537.6, 781.6],
    ["TopMetal1", 25.6, 932.8], ["TopMetal1", 101.2, 932.8], ["TopMetal1", 176.8, 932.8], ["TopMetal1", 252.4, 932.8], ["TopMetal1", 328.0, 932.8], ["TopMetal1", 403.6, 932.8], ["TopMetal1", 479.2, 932.8], ["TopMetal1", 554.8, 932.8], ["TopMetal1", 630.4, 932.8], ["TopMetal1", 706.0, 932.8], ["TopMetal1", 781.6, 932.8], ["TopMetal1", 857.2, 932.8], ["TopMetal1", 932.8, 932.8], ["TopMetal1", 1008.4, 932.8], ["TopMetal1", 1084.0, 932.8], ["TopMetal1", 1159.6, 932.8], ["TopMetal1", 1235.2, 932.8], ["TopMetal1", 1310.8, 932.8], ["TopMetal1", 1386.4, 932.8], ["TopMetal1", 1462.0, 932.8], ["TopMetal1", 1537.6, 932.8]
]
sources.VDD = [
    ["TopMetal1", 63.4, 101.2], ["TopMetal1", 139.0, 101.2], ["TopMetal1", 214.6, 101.2], ["TopMetal1", 290.2, 101.2], ["TopMetal1", 365.8, 101.2], ["TopMetal1", 441.4, 101.2], ["TopMetal1", 517.0, 101.2], ["TopMetal1", 592.6, 101.2], ["TopMetal1", 668.2, 101.2], ["TopMetal1", 743.8, 101.2], ["TopMetal1", 819.4, 101.2], ["TopMetal1", 895.0, 101.2], ["TopMetal1", 970.6, 101.2], ["TopMetal1", 1046.2, 101.2], ["TopMetal1", 1121.8, 101.2], ["TopMetal1", 1197.4, 101.2], ["TopMetal1", 1273.0, 101.2], ["TopMetal1", 1348.6, 101.2], ["TopMetal1", 1424.2, 101.2], ["TopMetal1", 1499.8, 101.2],
    ["TopMetal1", 63.4, 252.4], ["TopMetal1", 139.0, 252.4], ["TopMetal1", 214.6, 252.4], ["TopMetal1", 290.2, 252.4], ["TopMetal1", 365.8, 252.4], ["TopMetal1", 441.4, 252.4], ["TopMetal1", 517.0, 252.4], ["TopMetal1", 592.6, 252.4], ["TopMetal1", 668.2, 252.4], ["TopMetal1", 743.8, 252.4], ["TopMetal1", 819.4, 252.4], ["TopMetal1", 895.0, 252.4], ["TopMetal1", 970.6, 252.4], ["TopMetal1", 1046.2, 252.4], ["TopMetal1", 1121.8, 252.4], ["TopMetal1", 1197.4, 252.4], ["TopMetal1", 1273.0, 252.4], ["TopMetal1", 1348.6, 252.4], ["TopMetal1", 1424.2, 252.4], ["TopMetal1", 1499.8, 252.4],
    ["TopMetal1", 63.4, 403.6], ["TopMetal1", 139.0, 403.6], ["TopMetal1", 214.6, 403.6], ["TopMetal1", 290.2, 403.6], ["TopMetal1", 365.8, 403.6], ["TopMetal1", 441.4, 403.6], ["TopMetal1", 517.0, 403.6], ["TopMetal1", 592.6, 403.6], ["TopMetal1", 668.2, 403.6], ["TopMetal1", 743.8, 403.6], ["TopMetal1", 819.4, 403.6], ["TopMetal1", 895.0, 403.6], ["TopMetal1", 970.6, 403.6], ["TopMetal1", 1046.2, 403.6], ["TopMetal1", 1121.8, 403.6], ["TopMetal1", 1197.4, 403.6], ["TopMetal1", 1273.0, 403.6], ["TopMetal1", 1348.6, 403.6], ["TopMetal1", 1424.2, 403.6], ["TopMetal1", 1499.8, 403.6],
    ["TopMetal1", 63.4, 554.8], ["TopMetal1", 139.0, 554.8], ["TopMetal1", 214.6, 554.8], ["TopMetal1", 290.2, 554.8], ["TopMetal1", 365.8, 554.8], ["TopMetal1", 441.4, 554.8], ["TopMetal1", 517.0, 554.8], ["TopMetal1", 592.6, 554.8], ["TopMetal1", 668.2, 554.8], ["TopMetal1", 743.8, 554.8], ["TopMetal1", 819.4, 554.8], ["TopMetal1", 895.0, 554.8], ["TopMetal1", 970.6, 554.8], ["TopMetal1", 1046.2, 554.8], ["TopMetal1", 1121.8, 554.8], ["TopMetal1", 1197.4, 554.8], ["TopMetal1", 1273.0, 554.8], ["TopMetal1", 1348.6, 554.8], ["TopMetal1", 1424.2, 554.8], ["TopMetal1", 1499.8, 554.8],
    ["TopMetal1", 63.4, 706.0], ["TopMetal1", 139.0, 706.0], ["TopMetal1", 214.6, 706.0], ["TopMetal1", 290.2, 706.0], ["TopMetal1", 365.8, 706.0], ["TopMetal1", 441.4, 706.0], ["TopMetal1", 517.0, 706.0], ["TopMetal1", 592.6, 706.0], ["TopMetal1", 668.2, 706.0], ["TopMetal1", 743.8, 706.0], ["TopMetal1", 819.4, 706.0], ["TopMetal1", 895.0, 706.0], ["TopMetal1", 970.6, 706.0], ["TopMetal1", 1046.2, 706.0], ["TopMetal1", 1121.8, 706.0], ["TopMetal1", 1197.4, 706.0], ["TopMetal1", 1273.0, 706.0], ["TopMetal1", 1348.6, 706.0], ["TopMetal1", 1424.2, 706.0], ["TopMetal1", 1499.8, 706.0],
    ["TopMetal1", 63.4, 857.2], ["TopMetal1", 139.0, 857.2], ["TopMetal1", 214.6, 857.2], ["TopMetal1", 290.2, 857.2], ["TopMetal1", 365.8, 857.2], ["TopMetal1", 441.4, 857.2], ["TopMetal1", 517.0, 857.2], ["TopMetal1", 592.6, 857.2], ["TopMetal1", 668.2, 857.2], ["TopMetal1", 743.8, 857.2], ["TopMetal1", 819.4, 857.2], ["TopMetal1", 895.0, 857.2], ["TopMetal1", 970.6, 857.2], ["TopMetal1", 1046.2, 857.2], ["TopMetal1", 1121.8, 857.2], ["TopMetal1", 1197.4, 857.2], ["TopMetal1", 1273.0, 857.2], ["TopMetal1", 1348.6, 857.2], ["TopMetal1", 1424.2, 857.2], ["TopMetal1", 1499.8, 857.2],
    ["TopMetal1", 63.4, 1008.4], ["TopMetal1", 139.0, 1008.4], ["TopMetal1", 214.6, 1008.4], ["TopMetal1", 290.2, 1008.4], ["TopMetal1", 365.8, 1008.4], ["TopMetal1", 441.4, 1008.4], ["TopMetal1", 517.0, 1008.4], ["TopMetal1", 592.6, 1008.4], ["TopMetal1", 668.2, 1008.4], ["TopMetal1", 743.8, 1008.4], ["TopMetal1", 819.4, 1008.4], ["TopMetal1", 895.0, 1008.4], ["TopMetal1", 970.6, 1008.4], ["TopMetal1", 1046.2, 1008.4], ["TopMetal1", 1121.8, 1008.4], ["TopMetal1", 1197.4, 1008.4], ["TopMetal1", 1273.0, 1008.4], ["TopMetal1", 1348.6, 1008.4], ["TopMetal1", 1424.2, 1008.4], ["TopMetal1", 1499.8, 1008.4]
]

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
