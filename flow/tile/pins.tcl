# Tile pins

source flow/platform.tcl
source flow/tile/settings.tcl

read_db $results/pdn.odb
read_constraints $sdc

# Give each interface its stretch of the north edge, west to east. Pins go
# in after the grid, so that the pin placer keeps them off the M5 straps.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set start 0.0
foreach {group patterns share} $pin_groups {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    set end [expr {$start + $share * $die_width}]
    puts [format "pins: %-8s %3d pins at %.2f to %.2f um" $group [llength $names] $start $end]
    set_io_pin_constraint -pin_names $names -region $pin_edge:$start-$end
    set start $end
}
place_pins -hor_layers $pin_layers_along -ver_layers $pin_layers_across

# Save
write_db $results/pins.odb
write_def $results/pins.def
