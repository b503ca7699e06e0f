# Top global route

source flow/platform.tcl
source flow/top/settings.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints $sdc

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

# Keep the tiles' scan enable branch on M6 and M7
set enable_nets [list $scan_enable]
foreach inst [get_cells ${scan_enable}_t*] {
    lappend enable_nets [get_name [get_nets -of_objects [get_pins [get_name $inst]/Y]]]
}
set_net_routing -layers M6-M7 [get_nets $enable_nets]

# Route signals on M2 to M7, leaving M8 and M9 to the SoC grid, with the
# same share of each layer held back for the detailed router as at placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -congestion_report_file $results/reports/grt_congestion.rpt -verbose

# Repair setup and hold on the global routes, and route what changed. Slew
# and load were repaired with the tree. Repairing them again here buffered
# some 9,000 nets over the tiles against their neighbours, which no limit
# asks for, and took the reset tree 580 ps past the clock.
estimate_parasitics -global_routing
report_check_types -scenes slow -max_delay -min_delay -digits 1
report_check_types -scenes fast -min_delay -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/grt_congestion_repaired.rpt
check_placement -verbose

# Join the new cells to the supplies
connect_supplies

# Report timing on the global routes at both corners, on the constraints alone
unset_path_exceptions -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
estimate_parasitics -global_routing
report_check_types -scenes slow -max_delay -min_delay -digits 1 > $results/reports/grt_slow.txt
report_check_types -scenes fast -max_delay -min_delay -digits 1 > $results/reports/grt_fast.txt
report_tns -digits 1 >> $results/reports/grt_slow.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/reports/grt_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $results/reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $results/reports/grt_limits.txt
report_design_area
foreach file {grt_slow grt_fast grt_limits} {
    puts [read [open $results/reports/$file.txt]]
}

# Save
write_db $results/grt.odb
write_def $results/grt.def
