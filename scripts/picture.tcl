# Picture of a placed design

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cell outlines, pins and the supply straps, without cell layouts or
# signal wires
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M3" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

# Highlight the ECO patch in magenta (group 3) and the spare cells in yellow
# (group 1). A layout placed from scratch holds the check's registers too, so
# they count as patch only beside eco_* cells. The spare cells stay selected,
# which outlines them as well, so that they stand out over the patch.
set patch [select -type Inst -name eco_* -highlight 3]
if {$patch > 0} {
    foreach pattern {u_reuse_check.* u_reuse_collect.* reuse_flag*} {
        incr patch [select -type Inst -name $pattern -highlight 3]
    }
}
gui::clear_selections
set block [ord::get_db_block]
set spares [select -type Inst -name spare_* -highlight 1]
set clusters [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] spare_*_tie]]
puts "picture: $spares spare cells in $clusters clusters, $patch ECO patch cells"

# Name the highlights in their colours
set legend {}
if {$spares > 0} {
    lappend legend yellow "spare cells, $clusters clusters"
}
if {$patch > 0} {
    lappend legend magenta "ECO patch cells"
}

# Save the whole die, with a strip of 30 pixels below it for the legend
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
lassign $area left bottom right
set step [expr {($right - $left) / 2}]
set strip [expr {30 * ($right - $left) / $::env(PICTURE_WIDTH)}]
set x [expr {$left + $strip / 3}]
foreach {colour caption} $legend {
    add_label -position [list $x [expr {$bottom - $strip / 2}]] -anchor "left center" -color $colour -size 12 $caption
    set x [expr {$x + $step}]
}
if {$legend ne ""} {
    lset area 1 [expr {$bottom - $strip}]
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
