rtl/sea_sync.sv
rtl/sea_reset_sync.sv
rtl/sea_revision_bit.sv
rtl/sea_clock_gate.sv
rtl/sea_sram_256x64.sv
rtl/sea_sram_256x32.sv
rtl/sea_setpoint.sv
rtl/sea_input.sv
rtl/sea_history.sv
rtl/sea_profile.sv
rtl/sea_mac.sv
rtl/sea_post.sv
rtl/sea_seq.sv
rtl/sea_reg_file.sv
rtl/sea_reg_bridge.sv
rtl/sea.sv
