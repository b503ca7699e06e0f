# Tile partition, functional mode

# Core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every data port is registered at the tile edge. An output leaves the top's
# channel 666 ps of the cycle, an input 600 ps, because the tile holds its
# own inputs against a zero minimum delay with about 80 ps of hold buffers.
set channel 666
set channel_in 600

# Scan enable is a broadcast without an edge register, so the tile keeps the
# larger share for its buffer tree.
set broadcast 500

# Synchronized reset
set_input_delay {*}$outside -max $channel_in [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Record link from the column feeder
set record_in [get_ports -filter "direction == input" rec_*]
set_input_delay {*}$outside -max $channel_in $record_in
set_input_delay {*}$outside -min 0 $record_in

# rec_valid opens the clock gate of the record's edge registers, whose clock
# pin sits near the root of the tile's tree, about 120 ps before the flops.
# This later delay replaces the record link's one for that port.
set gate_enable 560
set_input_delay {*}$outside -max $gate_enable [get_ports rec_valid]
set_input_delay {*}$outside -min 0 [get_ports rec_valid]
set_output_delay {*}$outside -max $channel [get_ports rec_credit]
set_output_delay {*}$outside -min 0 [get_ports rec_credit]

# Raw RAM in the spine
set ram_out [get_ports -filter "direction == output" ram_*]
set_input_delay {*}$outside -max $channel_in [get_ports ram_rdata*]
set_input_delay {*}$outside -min 0 [get_ports ram_rdata*]
set_output_delay {*}$outside -max $channel $ram_out
set_output_delay {*}$outside -min 0 $ram_out

# Drain link to the writeback stage
set drain_out [get_ports -filter "direction == output" dr_*]
set_input_delay {*}$outside -max $channel_in [get_ports dr_credit]
set_input_delay {*}$outside -min 0 [get_ports dr_credit]
set_output_delay {*}$outside -max $channel $drain_out
set_output_delay {*}$outside -min 0 $drain_out

# The reuse check's operands, the select of the matched slot, that slot and
# the record plane, hold from the slot choice until the next record's, so its
# compare has two cycles; a bound assertion (zru_operand_check) checks that
# they hold. Synthesis maps the compare for one cycle, which keeps its
# multiplexer on the slots' inverted outputs, 1,037 cells against 2,595 when
# it is given two.
if {![info exists ::synthesis]} {
    set reuse_operands [get_cells {u_reuse_check.check_store* u_reuse_check.check_slot* e1_record_* u_slot_store.*}]
    set_multicycle_path -setup 2 -from $reuse_operands -to [get_cells u_reuse_check.mismatch*]
    set_multicycle_path -hold 1 -from $reuse_operands -to [get_cells u_reuse_check.mismatch*]
}

# Reuse flag to the top's collector register
set_output_delay {*}$outside -max $channel [get_ports reuse_flag]
set_output_delay {*}$outside -min 0 [get_ports reuse_flag]

# Scan
set_input_delay {*}$outside -max $broadcast [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $channel_in [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $channel [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
