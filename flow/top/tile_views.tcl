# Placement-grade tile views

set results $::env(FLOW_RESULTS)
set corner $::env(VIEW_CORNER)

# Read the placed tile at one corner alone, so that the model carries only
# that corner's delays
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement

# Write the timing model of this corner
write_timing_model -library_name zru_tile_$corner $results/zru_tile_$corner.lib
puts "views: $results/zru_tile_$corner.lib"

# Write the abstract from the slow session alone
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/zru_tile.lef
    puts "views: $results/zru_tile.lef"
}
