# Global-route usage by gcell

source flow/common.tcl
read_db $::env(CONGESTION_DB)

set grid [[block] getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend layers [[ord::get_db_tech] findLayer $name]
}

# Write usage and capacity of each routing layer, one gcell a line
set channel [open $::env(CONGESTION_CSV) w]
puts $channel "x_um,y_um,[join [lmap layer $layers {string cat [$layer getName]_usage,[$layer getName]_capacity}] ,]"
for {set column 0} {$column < [llength $xs]} {incr column} {
    for {set row 0} {$row < [llength $ys]} {incr row} {
        set fields [list [to_um [lindex $xs $column]] [to_um [lindex $ys $row]]]
        foreach layer $layers {
            lappend fields [$grid getUsage $layer $column $row] [$grid getCapacity $layer $column $row]
        }
        puts $channel [join $fields ,]
    }
}
close $channel
puts "wrote [llength $xs] x [llength $ys] gcells to $::env(CONGESTION_CSV)"
