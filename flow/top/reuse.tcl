# Top reuse-check ECO

source flow/platform.tcl
source flow/top/settings.tcl
source flow/eco/patch.tcl

# Start from the routed release, read from its DEF so that the tiles take
# the abstract with their new pin
file mkdir $results/reports
read_def $::env(FLOW_ECO_START)
set block [ord::get_db_block]

# A DEF keeps no rules for the supply pins, so give them again as the grid
# stage does
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.3
set start_cells [llength [$block getInsts]]

# Take the fill out and open incremental routing
remove_fillers
eco_hold_start
global_route -start_incremental

# Add the new registers and their fan-in, and merge the read bits into the
# ring's data ports
source $::env(FLOW_ECO_PATCH)
eco_apply
set registers {}
foreach cell $eco_cells {
    if {[string match DFF* [lindex $cell 1]]} {
        lappend registers [lindex $cell 0]
    }
}
eco_scan_swap $registers $scan_swap
eco_merge

# Place the patch by its connections, clock it, and add the spares
set place [eco_targets $::eco_insts]
eco_clocks $place $results/start_arrivals.txt
set spares [eco_spares $spare_units $spare_mix spare_]
foreach inst $spares {
    dict set place [$inst getName] [dict get $::eco_spare_target [$inst getName]]
}
set place [eco_spread $place [concat $::eco_insts $spares] $eco_bin $eco_bin_share]
eco_place [concat $::eco_insts $spares] $place $eco_padding
check_placement -verbose

# Clock the new registers that legalization left far from their leaf from
# a buffer of their own
eco_clock_reach $eco_clock_reach

# Give the new clock gates the test enable of their neighbours
eco_gate_enables

# Append the new registers to the nearest chains of their clocks
eco_scan_stitch $registers $::env(FLOW_ECO_CHAINS) $results/scan_chains.txt $scan_chain_limit

# Buffer the new nets and those that gained pins, which synthesis sized
# without wires
read_constraints $sdc
eco_repair_new_nets
eco_detailed_placement
check_placement -verbose
connect_supplies

# Route what changed
eco_unroute
global_route -end_incremental
eco_route $results/reports $signal_layers $top_layer $eco_route_passes

# Report the patch
puts "eco: [llength $::eco_insts] patch cells and [llength $spares] spare cells added to $start_cells"

# Save
write_db $results/reuse.odb
write_def $results/reuse.def
