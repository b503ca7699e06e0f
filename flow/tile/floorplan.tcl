# Tile floorplan

source flow/platform.tcl
source flow/tile/settings.tcl

# Load the synthesized netlist
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $sdc

# Count the cell area as it will be once every flop is a scan flop
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}* $name]} {
            set flavour [string range $name [string length $plain] end]
            set master [$db findMaster ${scan}$flavour]
            incr flops
            break
        }
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %d flops, cell area %.1f um2 with scan" $flops $cell_area]

# Size the core for the target utilization and the die for its aspect ratio,
# then round to whole rows and sites
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_target [expr {$cell_area / $utilization}]
set spare [expr {2 * $core_margin * ($aspect - 1)}]
set core_height [expr {(sqrt($spare * $spare + 4 * $aspect * $core_target) - $spare) / (2 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {ceil(($aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * $cell_area / ($core_width * $core_height)}]]

# Create the rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Insert well taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Save
write_db $results/floorplan.odb
write_def $results/floorplan.def
