# Tile power grid

source flow/platform.tcl
source flow/tile/settings.tcl

read_db $results/scan.odb
read_constraints $sdc

# Join every cell's supply pins to the two nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, and M5 straps that are the tile's supply pins; the top
# joins the straps from M6
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid tile -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid tile -layers [list M1 M2]
add_pdn_connect -grid tile -layers [list M2 $strap_layer]
pdngen

# Fail on a grid piece that the supplies do not reach
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Save
write_db $results/pdn.odb
write_def $results/pdn.def
