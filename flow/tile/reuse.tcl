# Tile reuse-check ECO

source flow/platform.tcl
source flow/tile/settings.tcl
source flow/eco/patch.tcl

# Start from the routed release
file mkdir $results/reports
read_db $::env(FLOW_ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set start_cells [llength [$block getInsts]]

# Take the fill out and open incremental routing
remove_fillers
eco_hold_start
global_route -start_incremental

# Add the new registers and their fan-in
source $::env(FLOW_ECO_PATCH)
eco_apply
set registers {}
foreach cell $eco_cells {
    if {[string match DFF* [lindex $cell 1]]} {
        lappend registers [lindex $cell 0]
    }
}
eco_scan_swap $registers $scan_swap

# Put the new pin on a free track of the control group's stretch
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $eco_pin_stretch low high
set x_low [expr {int([$die xMin] + $low * [$die dx])}]
set x_high [expr {int([$die xMin] + $high * [$die dx])}]
set pin_x [eco_free_pin_x $x_low $x_high $x_high [expr {int($eco_pin_gap * $dbu)}]]
set pin_size {0.018 0.038}
place_pin -pin_name reuse_flag -layer M3 -location [list [expr {double($pin_x) / $dbu}] \
    [expr {double([$die yMax]) / $dbu - [lindex $pin_size 1] / 2}]] -pin_size $pin_size
set pin_box [[lindex [[$block findBTerm reuse_flag] getBPins] 0] getBBox]
if {[$pin_box yMax] > [$die yMax] || [$pin_box yMin] < [$die yMin]} {
    error "eco: reuse_flag reaches past the die, [$pin_box yMin] to [$pin_box yMax]"
}
puts [format "eco: reuse_flag at %.3f um on M3" [expr {double($pin_x) / $dbu}]]

# Place the patch by its connections, clock it, and add the spares
set place [eco_targets $::eco_insts]
eco_clocks $place
set spares [eco_spares $spare_units $spare_mix spare_]
foreach inst $spares {
    dict set place [$inst getName] [dict get $::eco_spare_target [$inst getName]]
}
set place [eco_spread $place [concat $::eco_insts $spares] $eco_bin $eco_bin_share]
eco_place [concat $::eco_insts $spares] $place $eco_padding
check_placement -verbose

# Give the new clock gates the test enable of their neighbours
eco_gate_enables

# Buffer the new nets, which synthesis sized without wires
read_constraints $sdc
eco_repair_new_nets 0
eco_detailed_placement
check_placement -verbose

# Append the new registers to the nearest chains of their clocks
eco_scan_stitch $registers $::env(FLOW_ECO_CHAINS) $results/scan_chains.txt $scan_chain_limit
connect_supplies

# Route what changed
eco_unroute
global_route -end_incremental
eco_route $results/reports $signal_layers $top_layer $eco_route_passes

# Report the patch
set spare_count [llength $spares]
puts "eco: [llength $::eco_insts] patch cells and $spare_count spare cells added to $start_cells"

# Save
write_db $results/reuse.odb
write_def $results/reuse.def
