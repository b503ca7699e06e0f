# Picture of the placed top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the macros and the placed cells, without layers
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false

# Save the whole die
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
