# Top detailed route

source flow/platform.tcl
source flow/top/settings.tcl

read_db $results/grt.odb
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route along the global guides, slack first, on M2 to M7
detailed_route -output_drc $results/reports/drt_violations.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer -verbose 1

# Count the markers that the router left
drt::check_drc -output_file $results/reports/drt_check.rpt
set report [open $results/reports/drt_check.rpt]
puts "drt: [regexp -all {violation type} [read $report]] routing markers"
close $report

# Save
write_db $results/drt.odb
write_def $results/drt.def
