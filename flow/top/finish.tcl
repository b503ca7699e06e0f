# Top finish

source flow/platform.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

read_db $results/eco.odb
set ::clock_tree_built 1

# Fill every gap in the rows, each threshold's implant with its own fillers
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
connect_supplies

# Fail on a routing marker, as sign-off allows none. A diagnostic run may
# name a count that it accepts, to reach the sign-off of everything else.
drt::check_drc -output_file $results/reports/final_drc.rpt
set report [open $results/reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set accepted $::env(FLOW_ACCEPTED_MARKERS)
puts "finish: $markers routing markers, $accepted accepted"
if {$markers > $accepted} {
    error "finish: $markers routing markers, see $results/reports/final_drc.rpt"
}

# Save before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $results/final.v

# Report timing on the extracted wires at both corners, each in its own
# mode, with the port budgets counted from each corner's mean on these
# wires, as sign-off times each corner
foreach lib [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)] {
    read_liberty $lib
}
define_corner_scenes
# Extraction refuses a layout whose accepted markers short two nets. The
# timing reports then rest on the global route's estimate, and say so.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "finish: extraction stopped, timing from the placement estimate: $message"
    estimate_parasitics -placement
    file delete -force $results/final.spef
} else {
    extract_routed final $results/final.def
}
read_corner_constraints $sdc
report_check_types -scenes slow -max_delay -min_delay -digits 1 > $results/reports/final_slow.txt
report_tns -digits 1 >> $results/reports/final_slow.txt
report_check_types -scenes fast -max_delay -min_delay -digits 1 > $results/reports/final_fast.txt
report_tns -min -digits 1 >> $results/reports/final_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/reports/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $results/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_limits.txt
report_clock_skew -digits 1 > $results/reports/final_skew.txt
report_clock_latency -scenes slow -digits 1 > $results/reports/final_latency_slow.txt
report_clock_latency -scenes fast -digits 1 > $results/reports/final_latency_fast.txt
report_design_area > $results/reports/final_area.txt
foreach file {final_slow final_fast final_limits final_skew final_latency_slow final_latency_fast final_area} {
    puts [read [open $results/reports/$file.txt]]
}
