# Estimated wires of the routed top

source flow/platform.tcl

# Estimate every net from its global route, for development runs only
read_db $::env(ESTIMATE_DB)
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
puts "wires: estimated from the global routes of $::env(ESTIMATE_DB) with the slow corner's pin loads,\
    written to $::env(ESTIMATE_SPEF)"
