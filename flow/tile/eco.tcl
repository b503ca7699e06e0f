# Tile routed repair

source flow/platform.tcl
source flow/tile/settings.tcl
source flow/eco/patch.tcl

read_db $results/$::env(FLOW_ECO_INPUT).odb
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time hold at the fast corner too
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
define_scene slow -liberty $::env(SLOW_LIBS)
define_scene fast -liberty $::env(FAST_LIBS)

# Time the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco_start.spef
read_spef $results/eco_start.spef
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: routed setup slack %.1f ps, hold slack %.1f ps" \
    [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]

# After a functional ECO every cell of the start keeps its place and size:
# setup repair may swap one for another threshold, hold repair only adds
# cells, and only new cells move
set repair_options {}
set start {}
if {$::env(FLOW_ECO_INPUT) ne "drt"} {
    set start [eco_release_start]
    set repair_options {-sequence {vt_swap buffer}}
    set setup_margin $eco_setup_margin
}

# Repair only a routed layout that misses, and route what changed. Hold is
# repaired without a margin here, because the wires are known and each
# picosecond of hold at the fast corner costs two of setup at the slow one on
# the port paths.
if {$setup_slack < $setup_margin * 1e-12 || $hold_slack < 0} {
    global_route -start_incremental
    if {$setup_slack < $setup_margin * 1e-12} {
        repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    }
    eco_hold $start
    repair_timing -hold -hold_margin 0
    if {$::env(FLOW_ECO_INPUT) eq "drt"} {
        detailed_placement
    } else {
        eco_detailed_placement $start
    }
    check_placement -verbose
    global_route -end_incremental
    connect_supplies
    detailed_route -output_drc $results/reports/eco_violations.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
} else {
    puts "eco: nothing to repair"
}

# Save
write_db $results/eco.odb
write_def $results/eco.def
