# Tile global route

source flow/platform.tcl
source flow/tile/settings.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints $sdc

# Time hold at the fast corner too
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
define_scene slow -liberty $::env(SLOW_LIBS)
define_scene fast -liberty $::env(FAST_LIBS)

# Route on M2 to M5 alone, with the platform's margin for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $results/reports/grt_congestion.rpt -verbose

# Repair setup and hold on the global routes, and route what changed
estimate_parasitics -global_routing
report_check_types -scenes slow -max_delay -min_delay -digits 1
report_check_types -scenes fast -min_delay -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/grt_congestion_repaired.rpt
check_placement -verbose

# Join the new cells to the supplies
connect_supplies

# Report timing on the global routes at both corners
estimate_parasitics -global_routing
report_check_types -scenes slow -max_delay -min_delay -digits 1 > $results/reports/grt_slow.txt
report_check_types -scenes fast -max_delay -min_delay -digits 1 > $results/reports/grt_fast.txt
report_tns -digits 1 >> $results/reports/grt_slow.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/reports/grt_paths.txt
report_check_types -max_slew -max_capacitance -violators > $results/reports/grt_limits.txt
report_design_area
foreach file {grt_slow grt_fast grt_limits} {
    puts [read [open $results/reports/$file.txt]]
}

# Save
write_db $results/grt.odb
write_def $results/grt.def
