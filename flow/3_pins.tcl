# Pin placement

source flow/common.tcl
open_stage 2_macros

lassign [core_box_um] core_left core_bottom core_right core_top
set die [[block] getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]

proc port_names {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        flow_error "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Longest stretch of a side edge that no macro next to it covers
proc free_span {side} {
    lassign [core_box_um] left bottom right top
    set covered {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set near [expr {$side eq "west" ? [to_um [$box xMin]] - $left : $right - [to_um [$box xMax]]}]
        if {$near < 2 * $::macro_halo_um} {
            lappend covered [list [expr {[to_um [$box yMin]] - $::macro_halo_um}] [expr {[to_um [$box yMax]] + $::macro_halo_um}]]
        }
    }
    set best {0 0}
    set from $bottom
    foreach span [lsort -real -index 0 $covered] {
        lassign $span low high
        if {$low - $from > [lindex $best 1] - [lindex $best 0]} {
            set best [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    if {$top - $from > [lindex $best 1] - [lindex $best 0]} {
        set best [list $from $top]
    }
    return $best
}

proc snap_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Place one pin with its centre half a pin length inside the die edge
proc put_pin {name layer x y} {
    set inside [expr {$::pin_length_um / 2}]
    set die [[block] getDieArea]
    if {$layer eq $::pin_layer_vertical} {
        set size [list 0.2 $::pin_length_um]
        set y [expr {$y < [to_um [$die yMax]] / 2 ? $y + $inside : $y - $inside}]
    } else {
        set size [list $::pin_length_um 0.2]
        set x [expr {$x < [to_um [$die xMax]] / 2 ? $x + $inside : $x - $inside}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

if {$edges eq "west_east"} {
    # Stack the side pins, each setpoint bit level with its twin across the block
    set result_pins [concat [port_names res_valid] [port_names res_ready] [port_names res_data*]]
    set error_pins [concat [port_names err_valid] [port_names err_ready] [port_names err_field_*] \
        [port_names err_x*] [port_names err_y*] [port_names err_focus*]]
    set setpoint_count [llength [port_names sp_in*]]
    lassign [free_span west] west_low west_high
    lassign [free_span east] east_low east_high
    set low [expr {max($west_low, $east_low)}]
    set high [expr {min($west_high, $east_high)}]
    set group_gap [expr {4 * $track_pitch_y_um}]
    set slots [expr {$setpoint_count + [llength $result_pins]}]
    set pitch [expr {min($side_pin_pitch_um, ($high - $low - $group_gap) / $slots)}]
    set pitch [expr {max(2 * $track_pitch_y_um, floor($pitch / $track_pitch_y_um + 1e-6) * $track_pitch_y_um)}]
    set used [expr {$slots * $pitch + $group_gap}]
    set start [snap_track [expr {($low + $high - $used) / 2}] $track_pitch_y_um]
    puts [format "side pins from %.2f to %.2f um at a pitch of %.2f um" $start [expr {$start + $used}] $pitch]

    set y $start
    foreach name $result_pins {
        put_pin $name $pin_layer_horizontal $die_width $y
        set y [expr {$y + $pitch}]
    }
    set y $start
    foreach name $error_pins {
        put_pin $name $pin_layer_horizontal 0 $y
        set y [expr {$y + $pitch}]
    }
    set y [expr {$start + [llength $result_pins] * $pitch + $group_gap}]
    for {set bit 0} {$bit < $setpoint_count} {incr bit} {
        put_pin "sp_in\[$bit\]" $pin_layer_horizontal 0 $y
        put_pin "sp_out\[$bit\]" $pin_layer_horizontal $die_width $y
        set y [expr {$y + $pitch}]
    }

    # Spread the south pins, each core chain's pair under its own stripe and the rest in the middle
    set wanted {}
    set core_width [expr {$core_right - $core_left}]
    set middle [expr {($core_left + $core_right) / 2}]
    for {set chain 0} {$chain < $core_chain_count} {incr chain} {
        set x [expr {$core_left + ($chain + 0.5) * $core_width / $core_chain_count}]
        lappend wanted [list [expr {$x - $south_pin_pitch_um}] "scan_in\[$chain\]"]
        lappend wanted [list $x "scan_out\[$chain\]"]
    }
    set middle_pins [concat [port_names clk] [port_names rst_n] [port_names scan_en] [port_names scan_mode] \
        [port_names reg_req] [port_names reg_we] [port_names reg_ack] [port_names reg_addr*] \
        [port_names reg_wdata*] [port_names reg_rdata*] \
        [port_names cfg_clk] [port_names cfg_rst_n] "scan_in\[$config_chain\]" "scan_out\[$config_chain\]"]
    set x [expr {$middle - [llength $middle_pins] * $south_pin_pitch_um / 2}]
    foreach name $middle_pins {
        lappend wanted [list $x $name]
        set x [expr {$x + $south_pin_pitch_um}]
    }

    # Push apart pins that came too close, then keep them inside the core span
    set placed {}
    set last -1e9
    foreach entry [lsort -real -index 0 $wanted] {
        lassign $entry x name
        set x [expr {max($x, $last + $south_pin_pitch_um)}]
        lappend placed [list $x $name]
        set last $x
    }
    set overflow [expr {$last - ($core_right - $south_pin_pitch_um)}]
    foreach entry $placed {
        lassign $entry x name
        if {$overflow > 0} {
            set x [expr {$x - $overflow}]
        }
        put_pin $name $pin_layer_vertical [snap_track $x $track_pitch_x_um] 0
    }

} else {
    # Line the north edge west of the column: each setpoint input, then the error stream
    # The column covers the rest of the edge, so both groups share the corridor's span, two tracks
    # apart at the closest.
    set error_pins [concat [port_names err_valid] [port_names err_ready] [port_names err_field_*] \
        [port_names err_x*] [port_names err_y*] [port_names err_focus*]]
    set result_pins [concat [port_names res_valid] [port_names res_ready] [port_names res_data*]]
    set setpoint_count [llength [port_names sp_in*]]
    set column_left $core_right
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $history_master} {
            set column_left [expr {min($column_left, [to_um [[$inst getBBox] xMin]])}]
        }
    }
    set span_right [expr {$column_left - $macro_halo_um}]
    set group_gap [expr {4 * $track_pitch_x_um}]
    set slots [expr {$setpoint_count + [llength $error_pins]}]
    set pitch [expr {min($side_pin_pitch_um, ($span_right - $core_left - $group_gap) / $slots)}]
    set pitch [expr {max(2 * $track_pitch_x_um, floor($pitch / $track_pitch_x_um + 1e-6) * $track_pitch_x_um)}]
    set x [snap_track [expr {$core_left + $pitch}] $track_pitch_x_um]
    puts [format "north pins from %.2f um at a pitch of %.2f um" $x $pitch]
    for {set bit 0} {$bit < $setpoint_count} {incr bit} {
        put_pin "sp_in\[$bit\]" $pin_layer_vertical $x $die_height
        put_pin "sp_out\[$bit\]" $pin_layer_vertical $x 0
        set x [expr {$x + $pitch}]
    }
    set x [expr {$x + $group_gap}]
    foreach name $error_pins {
        put_pin $name $pin_layer_vertical $x $die_height
        set x [expr {$x + $pitch}]
    }
    if {$x > $span_right} {
        flow_error [format "the north pins end at %.2f um, past the corridor's %.2f um" $x $span_right]
    }

    # Spread the results along the south edge east of the setpoint outputs, centred under the logic
    set x [expr {$core_left + $setpoint_count * $pitch + $group_gap}]
    set result_pitch $south_pin_pitch_um
    set x [expr {max($x, ($core_left + $core_right - [llength $result_pins] * $result_pitch) / 2)}]
    foreach name $result_pins {
        put_pin $name $pin_layer_vertical [snap_track $x $track_pitch_x_um] 0
        set x [expr {$x + $result_pitch}]
    }

    # Spread the west pins, each core chain's pair beside its own stripe and the rest below the column
    set wanted {}
    set core_height [expr {$core_top - $core_bottom}]
    for {set chain 0} {$chain < $core_chain_count} {incr chain} {
        set y [expr {$core_bottom + ($chain + 0.5) * $core_height / $core_chain_count}]
        lappend wanted [list [expr {$y - $south_pin_pitch_um}] "scan_in\[$chain\]"]
        lappend wanted [list $y "scan_out\[$chain\]"]
    }
    set middle_pins [concat [port_names clk] [port_names rst_n] [port_names scan_en] [port_names scan_mode] \
        [port_names reg_req] [port_names reg_we] [port_names reg_ack] [port_names reg_addr*] \
        [port_names reg_wdata*] [port_names reg_rdata*] \
        [port_names cfg_clk] [port_names cfg_rst_n] "scan_in\[$config_chain\]" "scan_out\[$config_chain\]"]
    set column_bottom $core_top
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $history_master} {
            set column_bottom [expr {min($column_bottom, [to_um [[$inst getBBox] yMin]])}]
        }
    }
    set middle [expr {($core_bottom + $column_bottom) / 2}]
    set y [expr {$middle - [llength $middle_pins] * $south_pin_pitch_um / 2}]
    foreach name $middle_pins {
        lappend wanted [list $y $name]
        set y [expr {$y + $south_pin_pitch_um}]
    }

    # Push apart pins that came too close, then keep them inside the core span
    set placed {}
    set last -1e9
    foreach entry [lsort -real -index 0 $wanted] {
        lassign $entry y name
        set y [expr {max($y, $last + $south_pin_pitch_um)}]
        lappend placed [list $y $name]
        set last $y
    }
    set overflow [expr {$last - ($core_top - $south_pin_pitch_um)}]
    foreach entry $placed {
        lassign $entry y name
        if {$overflow > 0} {
            set y [expr {$y - $overflow}]
        }
        put_pin $name $pin_layer_horizontal 0 [snap_track $y $track_pitch_y_um]
    }
}

# Check that every port has a place
foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        flow_error "port [$bterm getName] has no pin"
    }
}
puts "placed [llength [[block] getBTerms]] pins"

save_stage 3_pins
