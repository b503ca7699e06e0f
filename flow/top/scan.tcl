# Top scan flops

source flow/platform.tcl
source flow/top/settings.tcl

read_db $results/macros.odb
read_constraints $sdc

# Swap the top's own flops for their scan twins; the reset synchronizers
# keep their flop with a clear, which has no twin
source flow/scan/swap.tcl

# Save
write_db $results/scan.odb
write_def $results/scan.def
