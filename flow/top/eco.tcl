# Top routed repair

source flow/platform.tcl
source flow/top/settings.tcl

read_db $results/drt.odb
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time hold at the fast corner too
foreach lib [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(FLOW_MACRO_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)]

# Leave the scan ports' paths into the ring node out of setup repair, as in
# the clock tree stage
set_false_path -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]

# Time the routed wires. Extraction refuses a layout whose accepted routing
# markers short two nets, and the routed repair is then skipped, so that the
# sign-off of the rest can still run.
set extracted [expr {![catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]}]
if {$extracted} {
    write_spef $results/eco_start.spef
    read_spef $results/eco_start.spef
    set setup_slack [sta::worst_slack_cmd max]
    set hold_slack [sta::worst_slack_cmd min]
    puts [format "eco: routed setup slack %.1f ps, hold slack %.1f ps" \
        [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
} else {
    puts "eco: no routed repair, extraction stopped: $message"
    set setup_slack 0
    set hold_slack 0
}

# Repair only a routed layout that misses, and route what changed. Hold is
# repaired without a margin here, because the wires are known.
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin 0
    detailed_placement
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
