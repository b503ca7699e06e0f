# Slack of every path end of the routed top as the flow times it: the routed
# database, the wires that the flow extracted (final.spef), each corner in a
# mode of its own and the port budgets from each corner's mean, as the final
# report of the flow. Writes setup at the slow corner and hold at the fast
# corner, one line an end, for scripts/flow_vs_signoff.py to set beside
# sign-off's own slack of each end.

source flow/platform.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

set out $::env(COMPARE_OUT)
file mkdir $out
read_db $results/final.odb
set ::clock_tree_built 1
foreach lib [concat $::env(FAST_LIBS) $::env(FLOW_MACRO_FAST_LIBS)] {
    read_liberty $lib
}
define_corner_scenes
if {![file exists $results/final.spef]} {
    error "compare: $results/final.spef is missing; the flow's finish stage writes it"
}
read_spef $results/final.spef
read_corner_constraints $sdc

# One path an end, every end of every path group
foreach {scene delay file} {slow max setup_SS fast min hold_FF} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 6 > $out/$file.txt
    puts "compare: wrote $out/$file.txt"
}
