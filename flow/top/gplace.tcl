# Top global placement and scan stitch

source flow/platform.tcl
source flow/top/settings.tcl

source flow/top/query.tcl

read_db $results/pins.odb
read_constraints $sdc
time_tiles_early
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Wire the top's own chains by location, clock gate by clock gate and, for
# free flops, column by column, since the clock tree gives each column a tap
# of its own. Neighbours on a chain then share their clock path down to the
# gate or the tap, and the shift paths need few hold buffers.
set scan_group_columns [lrange [lmap tile [tile_row south] {[$tile getBBox] xMin}] 1 end]
source flow/scan/stitch.tcl

# Fail on an endpoint or port that the constraints leave untimed. The
# resets are asserted asynchronously and bounded by a maximum delay alone,
# so they are the only inputs allowed without an input delay.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks -no_output_delay]} {
    error "gplace: the constraints leave paths untimed"
}
utl::teeStringBegin
check_setup -verbose -no_input_delay
set missing {}
foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $async_resets} {
        lappend missing $port
    }
}
if {[llength $missing] > 0} {
    error "gplace: inputs without an input delay: $missing"
}

# Join the new cells to the supplies
connect_supplies

# Report timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Save, with a netlist for the equivalence check
write_db $results/gplace.odb
write_def $results/gplace.def
write_verilog $results/gplace.v
