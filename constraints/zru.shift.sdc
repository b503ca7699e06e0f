# Top level, scan shift

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan flops in shift and the clock gates open
set_case_analysis 1 [get_ports scan_en]

# Each chain stays in one clock domain, and the tester runs the two shift
# clocks without a fixed phase. Bound the functional crossings to one core
# cycle as in functional mode and leave hold to the synchronizers.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tester 4000

# Resets are asserted asynchronously and released through a synchronizer in
# their own domain. Bound the wire to the synchronizer to one core cycle and
# leave hold to the synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Core-domain ports, and the last scan chain, which is the ring node's
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_in {}
foreach port [get_ports -filter "direction == input" {rs_pl_* rs_cv_* wb_* scan_in*}] {
    if {[get_full_name $port] ne "scan_in\[$ring_chain\]"} {
        lappend core_in $port
    }
}
set core_out {}
foreach port [get_ports -filter "direction == output" {rs_pl_* rs_cv_* wb_* scan_out*}] {
    if {[get_full_name $port] ne "scan_out\[$ring_chain\]"} {
        lappend core_out $port
    }
}
set_input_delay {*}$core -max $tester $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $tester $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max $tester [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max $tester [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Ring ports
set_input_delay {*}$ring -max $tester [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max $tester [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
