# Synthesis of one level

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]
puts "synthesis: $top -> $netlist"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets and price the leakiest threshold
set_reset_inputs $::env(SYNTH_RESETS)
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Read the sources
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Constrain with the functional mode, as synthesis sees it
set ::synthesis 1
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# Build and keep the stages for the equivalence check
synthesize -stages $::env(SYNTH_STAGES)

# Report
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_results
write_netlist $netlist
