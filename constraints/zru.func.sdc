# Top level, functional mode

# Core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The ring settings enter the core domain as qualified data behind a
# two-stage synchronizer, and the acknowledgement returns the same way. Bound
# each crossing to one core cycle and leave hold to the synchronizers.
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

# Budgets from the mean clock arrival. Sign-off times one corner a session
# and counts them from the register nearest that corner's mean. The layout
# flow times its slow and fast corners in one session, each in a mode of
# its own, and names the corner of the mode that it reads this file for in
# ::budget_scene. Its budgets then count from the register nearest that
# corner's mean, as sign-off's do. One register for both corners, as
# at_mean_arrival chooses it where a session holds both, stood 43 ps from
# the slow corner's mean and 16 ps from the fast one's (runs/top_area.rst).
source /opt/signoff/sdc.tcl
if {[info exists ::budget_scene]} {
    set core [scene_reference clk $::budget_scene]
    set ring [scene_reference ring_clk $::budget_scene]
} else {
    set core [at_mean_arrival clk]
    set ring [at_mean_arrival ring_clk]
}

# Resets are asserted asynchronously and released through a synchronizer in
# their own domain. Time the assertion on through each synchronizer's clear,
# which the timer skips by default, and bound it to one core cycle from the
# pin to the synchronizer and to every flop behind it. Leave hold to the
# synchronizer.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The core reset also gates rs_pl_ready, rs_cv_ready and wb_valid, so that no
# link transfers once rst_n has fallen. The timer takes their 444 ps output
# delay off this bound, so the three fall within 444 ps of rst_n, pin to pin.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {rs_pl_ready rs_cv_ready wb_valid}]
set_false_path -hold -from [get_ports rst_n] -to [get_ports {rs_pl_ready rs_cv_ready wb_valid}]

# Rasterizer links on the west edge
set raster_in [get_ports -filter "direction == input" {rs_pl_* rs_cv_*}]
set raster_out [get_ports -filter "direction == output" {rs_pl_* rs_cv_*}]
set_input_delay {*}$core -max 356 $raster_in
set_input_delay {*}$core -min 0 $raster_in
set_output_delay {*}$core -max 444 $raster_out
set_output_delay {*}$core -min 0 $raster_out

# Writeback on the east edge
set writeback_in [get_ports -filter "direction == input" wb_*]
set writeback_out [get_ports -filter "direction == output" wb_*]
set_input_delay {*}$core -max 356 $writeback_in
set_input_delay {*}$core -min 0 $writeback_in
set_output_delay {*}$core -max 444 $writeback_out
set_output_delay {*}$core -min 0 $writeback_out

# Register ring on the south edge
set_input_delay {*}$ring -max 2250 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2250 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan on the south edge. The last chain is the ring node's, so its two
# ports are timed against ring_clk and the others against clk.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set core_scan_in {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[$ring_chain\]"} {
        lappend core_scan_in $port
    }
}
set core_scan_out {}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne "scan_out\[$ring_chain\]"} {
        lappend core_scan_out $port
    }
}
set_input_delay {*}$core -max 356 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 356 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 356 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 444 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# scan_en is held low through functional operation and changes only between
# shift and capture, with the clocks slowed to 10 ns, so its paths into the
# scan flops and clock gates of both clocks, the tiles' among them, are
# bounded by one ring_clk period, half a shift cycle, and not a core cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk ring_clk}]
