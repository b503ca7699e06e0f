# Tile scan flops

source flow/platform.tcl
source flow/tile/settings.tcl

read_db $results/floorplan.odb
read_constraints $sdc

# Swap every flop for its scan twin
source flow/scan/swap.tcl

# Save
write_db $results/scan.odb
write_def $results/scan.def
