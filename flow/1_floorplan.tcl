# Floorplan

source flow/common.tcl

read_lef -tech $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $function_sdc
set_thread_count $thread_count

# Add up cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set spare_area [spare_area_um2]
puts [format "synthesized cell area %.0f um2, spare cells %.0f um2, macro area %.0f um2" $cell_area $spare_area $macro_area]
set cell_area [expr {$cell_area + $spare_area}]

# Check the netlist against the frozen outline
# A netlist whose area moves the starting utilization out of the band needs a new outline, and
# with it new pins and straps at the top level, so the stage stops.
lassign $frozen_die_um die_width die_height
lassign $frozen_core_um core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%%" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $die_width $die_height [expr {100 * $utilization}]]
lassign $utilization_band utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    flow_error [format "starting utilization %.2f%% is outside %.0f%% to %.0f%% of the frozen outline" \
        [expr {100 * $utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}
if {abs($die_width / $die_height - $aspect_ratio) > 1e-6} {
    flow_error "the frozen die is not $aspect_ratio to 1"
}

# Drop the synthesis buffers, which were chosen before the cells had places
remove_buffers

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area $frozen_core_um

# Make tracks on the cell grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x_um -y_offset 0 -y_pitch $track_pitch_y_um
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

save_stage 1_floorplan
