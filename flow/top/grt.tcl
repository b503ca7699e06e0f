# Top global route

source flow/platform.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

read_db $results/cts.odb
set ::clock_tree_built 1

# Time hold at the fast corner too, each corner in its own mode, with the
# port budgets counted from the estimated clock arrivals of the tree, as in
# the clock tree stage. The constraints are read before routing, which
# routes the late nets first.
foreach lib [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
define_corner_scenes
estimate_parasitics -placement
read_corner_constraints $sdc

# Leave the scan ports' paths into the ring node out of setup repair, as in
# the clock tree stage
in_each_mode {
    set_false_path -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
}

# Keep the tiles' scan enable branch on M6 and M7, and route it first, at
# most a quarter longer than the box of its pins. The scan enable into the
# outer tiles is the top's worst setup path, and its tap nets took up to
# 13 ps more from one run to the next where the router had sent them round
# the crowded RAM corners (runs/top_area.rst).
set enable_nets [list $scan_enable]
foreach inst [get_cells ${scan_enable}_t*] {
    lappend enable_nets [get_name [get_nets -of_objects [get_pins [get_name $inst]/Y]]]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $enable_nets {
    set net [[ord::get_db_block] findNet $name]
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set box_length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    hook_route_nets [get_nets $name] M6-M7 [expr {1.25 * $box_length}]
}

# Route signals on M2 to M7, leaving M8 and M9 to the SoC grid, with the
# same share of each layer held back for the detailed router as at placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -congestion_report_file $results/reports/grt_congestion.rpt -verbose

# Repair setup and hold on the global routes, and route what changed. Slew
# and load were repaired with the tree. Repairing them again here buffered
# some 9,000 nets over the tiles against their neighbours, which no limit
# asks for, and took the reset tree 580 ps past the clock. Setup is
# repaired here by sizing alone: buffering on the global routes added 2,200
# to 4,400 buffers in four runs of six and left the routes crowded enough
# that one detailed route did not converge, while the runs that only sized
# here closed in the routed repair (runs/top_area.rst). Hold is repaired at
# the ends that miss its margin only (corners.tcl).
estimate_parasitics -global_routing
report_check_types -scenes slow -max_delay -min_delay -digits 1
report_check_types -scenes fast -min_delay -digits 1
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/grt_congestion_repaired.rpt
check_placement -verbose

# Join the new cells to the supplies
connect_supplies

# Report timing on the global routes at both corners, on the constraints alone
in_each_mode {
    unset_path_exceptions -setup -from [get_ports {scan_en scan_in*}] -to [get_clocks ring_clk]
}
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
