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
puts [format "synthesized cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Size the core at the starting utilization
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
set core_height [expr {ceil($core_height / $row_height_um) * $row_height_um}]
set core_width [expr {ceil($core_width / $site_width_um) * $site_width_um}]
set margin_x [expr {ceil($core_margin_um / $site_width_um) * $site_width_um}]
set margin_y [expr {ceil($core_margin_um / $row_height_um) * $row_height_um}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Drop the synthesis buffers, which were chosen before the cells had places
remove_buffers

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cell grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x_um -y_offset 0 -y_pitch $track_pitch_y_um
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

save_stage 1_floorplan
