# Picture of the routed top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the macros and the top's own routing on M6 and M7 over them
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Save the whole die
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
