# Tile hand-off views

source flow/tile/settings.tcl
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

# Load one corner alone, because with several the fast view takes the slow
# corner's clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $results/final.odb

# Time the extracted wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/zru_tile.spef
read_spef $views/zru_tile.spef

# Constrain without the port drivers, which the timing model would
# otherwise count into every arc
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set bare $views/zru_tile.views.sdc
set file [open $bare w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $bare

# Write the corner's timing model
write_timing_model -library_name zru_tile_$corner -cell_name zru_tile $views/zru_tile_$corner.lib
puts "views: wrote $views/zru_tile_$corner.lib"

# Write the abstract, netlist and constraints once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/zru_tile.lef
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
            lappend physical $master
        }
    }
    write_verilog -remove_cells $physical $views/zru_tile.v
    write_sdc $views/zru_tile.sdc
    puts "views: wrote the abstract, netlist, parasitics and constraints in $views"
}
