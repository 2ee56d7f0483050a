# Power grid

source flow/common.tcl
open_stage 4_scan_swap

# Connect cell and macro supplies
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build rails and the TopMetal1 straps that are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width_um -followpins
add_pdn_stripe -grid core_grid -layer $supply_pin_layer -width $supply_strap_width_um \
    -pitch $supply_strap_pitch_um -offset $supply_strap_offset_um -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list $rail_layer $supply_pin_layer] -max_columns $rail_via_columns

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram_grid -macro -cells [list $history_master $profile_master] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $macro_strap_layer -width $macro_strap_width_um \
    -pitch $macro_strap_pitch_um -offset [expr {$macro_strap_pitch_um / 4}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $macro_strap_layer $supply_pin_layer]

pdngen

# Fail on any supply pin or grid piece left unconnected
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        flow_error "supply net $net is not connected: $message"
    }
}
check_supply_pins

save_stage 5_grid
