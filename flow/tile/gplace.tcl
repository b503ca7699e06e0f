# Tile global placement and scan stitch

source flow/platform.tcl
source flow/tile/settings.tcl

read_db $results/pins.odb
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Wire the chains by location
source flow/scan/stitch.tcl

# Fail on an endpoint or port that the constraints leave untimed
if {![check_setup -verbose]} {
    error "gplace: the constraints leave paths untimed"
}

# Join the new cells to the supplies
connect_supplies

# Save, with a netlist for the equivalence check
write_db $results/gplace.odb
write_def $results/gplace.def
write_verilog $results/gplace.v
