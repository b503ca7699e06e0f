# Top placement repair

source flow/platform.tcl
source flow/top/settings.tcl

source flow/top/query.tcl

read_db $results/gplace.odb
read_constraints $sdc
time_tiles_early
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports
repair_design

# Add the spare clusters at their units' registers, held from repair
source flow/eco/patch.tcl
set spares [eco_spares $spare_units $spare_mix spare_]
foreach inst $spares {
    lassign [dict get $::eco_spare_target [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Legalize
detailed_placement
check_placement -verbose

# Repair setup at the slow corner, derates and uncertainty included
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Join the new cells to the supplies
connect_supplies

# Report timing with ideal clocks
estimate_parasitics -placement
file mkdir $results/reports
report_worst_slack -max -digits 1 > $results/reports/place_wns.txt
report_tns -digits 1 > $results/reports/place_tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $results/reports/place_paths.txt
report_design_area > $results/reports/place_area.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Save
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
