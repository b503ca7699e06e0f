# Tile flow settings

set design zru_tile
set results $::env(FLOW_RESULTS)
set sdc $::env(FLOW_SDC)

# Floorplan
set utilization 0.58
set aspect 1.5
set core_margin 0.54
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M5
set clock_layers M2-M5
set top_layer M5

# Scan flops and their plain twins, by cell name
set scan_swap {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_enable scan_en
set scan_chain_limit 300
set scan_sync_first {}

# Pins on the north edge, west to east, with each group's share of the edge
set pin_edge top
set pin_layers_across {M3 M5}
set pin_layers_along {M4}
set pin_groups {
    record {rec_*} 0.42
    control {clk rst_n scan_*} 0.10
    ram {ram_*} 0.32
    drain {dr_*} 0.16
}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# Placement
set place_density 0.65
set setup_margin 0

# Clock tree: the clock gates' test enables take a buffer of their own this
# far inside the scan_en pin
set enable_gate_cell BUFx6f_ASAP7_75t_SL
set enable_gate_inset 2.0

# Scan enable tree: a root beside the pin, then levels of buffers from the
# loads upward, each driving at most this many pins
set enable_root_cell BUFx24_ASAP7_75t_SL
set enable_level_cells {BUFx8_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set enable_fanout 24

# Functional ECO: the new reuse_flag pin sits on a free M3 track of the
# control group's stretch, nearest its east end
set eco_pin_stretch {0.42 0.52}
set eco_pin_gap 0.144

# Sites left free beside each new cell, for the new wires in a routed area,
# and the share of each 5 um square that the new cells may fill up to
set eco_padding 2
set eco_bin 5.0
set eco_bin_share 0.72
set eco_route_passes 4

# Setup margin of the ECO's routed repair. The flow read the routed tile of
# the first ECO 9.7 ps worse than sign-off (-0.7 against +9.0 ps on one
# drain path), and sign-off is to keep 25 ps.
set eco_setup_margin 20

# Spare cells: one cluster a unit, named by the prefix of its registers. The
# kit has no multiplexer, so AO22 with an inverter stands in for one.
set spare_units {
    {g_lane\[0\].} {g_lane\[1\].} {g_lane\[2\].} {g_lane\[3\].}
    u_slot_store. u_slot_update. u_index_store. u_drain. u_queue. u_sequencer.
}
set spare_mix {
    NAND2x1_ASAP7_75t_R 3 NAND2x2_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 3 NOR2x2_ASAP7_75t_R 1
    INVx2_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
}
