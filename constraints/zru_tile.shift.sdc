# Tile partition, scan shift

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan flops in shift and the clock gates open
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester 4000
set timed_in [get_ports -filter "direction == input" {rst_n rec_* ram_* dr_* scan_in*}]
set timed_out [all_outputs]
set_input_delay {*}$outside -max $tester $timed_in
set_input_delay {*}$outside -min 0 $timed_in
set_output_delay {*}$outside -max $tester $timed_out
set_output_delay {*}$outside -min 0 $timed_out
