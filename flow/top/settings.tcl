# Top flow settings

set design zru
set results $::env(FLOW_RESULTS)
set sdc $::env(FLOW_SDC)

# Floorplan
set core_margin 0.54
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Tiles in two rows facing the spine, column by column from the west
set tile_cell zru_tile
set tile_rows {
    north MX {u_tile_0 u_tile_1 u_tile_2 u_tile_3}
    south R0 {u_tile_4 u_tile_5 u_tile_6 u_tile_7}
}

# Tile pitch along a row is rounded up to the grid on which the M3 and M5
# tracks of the top and the tile coincide, so that every tile pin stays on a
# track of the top.
set pin_track_grid 0.144

# The tiles' abstracts count as wide metal on M4 and M5, which needs 0.072 um
# to its neighbour, so the channel between tiles is at least that.
set tile_channel 0.072

# Rows and cells stay this far from every macro, which leaves a routing
# strip along the tiles' pin edges and around the RAMs. It is eight rows and
# 45 M4 tracks, so that RAM positions on it keep their pins on M4 tracks.
set macro_halo 2.16

# Above and below the raw RAMs, the spine keeps a halo of its own. The RAMs
# stand on a grid of rows and M4 tracks, so that their pins lie on tracks.
set spine_halo 2.16
set ram_grid 2.16

# The link input fills a strip between the west edge and the plane table
set link_width 14.04

# Keep-out of the thermal and process monitor on the spine's axis
set keepout_size 15.0
set keepout_position 0.6
set keepout_layers {M1 M2 M3 M4 M5}

# Scan flops and their plain twins, by cell name
set scan_swap {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_enable scan_en
set scan_chain_limit 300
set scan_sync_first {*_sync.meta*}

# Pins by edge
set pin_layers_along {M4 M6}
set pin_layers_across {M7}
set pin_west {rs_*}
set pin_east {wb_*}
set pin_south_centre {clk rst_n scan_en}
set pin_south_ring {ring_*}

# Power grid: rails and M5 straps for the top's cells, M6 and M7 over the
# whole core, and the M8 and M9 straps of the SoC grid, each strap as width,
# spacing, pitch and offset
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 1.2}
set strap_m7 {0.544 0.128 10.8 2.0}
set strap_m8 {1.6 1.0 10.8 4.0}
set strap_m9 {1.6 1.0 10.8 4.0}
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114

# Placement
set async_resets {rst_n ring_rst_n}
set place_density 0.6
set setup_margin 0

# Clock tree: an own trunk of strong LVT buffers, trees below it priced as M5
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# Hold margin of the repairs before routing, on estimated wires. Only ends
# that miss it are repaired; the routed repair brings hold to its own
# margin below. At 5 ps, with narrowly met ends padded too, the global
# route stage added some 1,500 hold buffers that routing did not need.
set hold_margin 2

# Setup and hold margins of the routed repair, on the wires extracted as
# sign-off extracts them. Release 1.2 signed off with 5.2 ps of setup and
# 3.9 ps of hold, and the routed repair keeps at least that much.
set routed_setup_margin 6
set routed_hold_margin 5

# Rounds of routed repair in the ECO stage at most, each timed on its own
# extracted wires; the last round's wires are timed and reported only
set eco_rounds 3

# Delay cells that hold repair may use besides the buffers
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Clock slew bound at the slow corner in the routed repair. Sign-off allows
# 60 ps at the typical corner. A leaf whose slew the wire sets runs only 1.09
# times slower at the slow corner (66.1 ps there for 60.4 ps at the typical
# one), so 55 ps leaves some 10% at the typical corner.
set clock_slew_bound 55

# Slew bound at the slow corner on the tree's own inputs (buffers and clock
# gates) in the routed repair. Sign-off holds them to the cells' limit of
# 320 ps. In the routed layout of release 1.4 every such input but those of
# one detoured branch (310 to 327 ps) took at most 120 ps, the trunk's and
# the plane RAM gates' inputs from 100 to 120 ps.
set clock_net_slew_bound 150

# A clock net routed longer than this many times its pin box and 10 um is
# routed again in the routed repair, held to 1.5 times the box and 10 um. At
# 2.5 the root net of drain buffer stage 0 north's slot 0, lane 2 gate keeps
# its 215 um for a box of 81 um, and its east leaves take their clock 44 ps
# after the mean of the port registers, against sign-off's 44.4 ps. At 2.3
# and 2.0, on the ECO's layout read from its DEF, that net came out of the
# detailed router with no route (runs/reuse_eco.rst).
set clock_detour_ratio 2.5

# Tile columns that take their clock a buffer later, and that buffer
set tile_clock_late_columns {0 3}
set tile_clock_late_cell BUFx4f_ASAP7_75t_L

# Height of the scan enable's roots above the spine's lower edge, just clear
# of the halo along the tiles
set enable_root_height 2.5

# Routing: RAM pins that end closer than the wide-metal spacing to the RAM's
# own supply stripes get no cut, within a margin of the via's enclosure
set ram_pin_keepoff 0.072
set ram_pin_cut_margin 0.03

# Detailed routing passes at most
set route_passes 3

# Functional ECO: sites left free beside each new cell, the share of each
# 10 um square that the new cells may fill up to, and the router's passes
set eco_padding 0
set eco_bin 10.0
set eco_bin_share 0.5
set eco_route_passes 4
set eco_clock_reach 15
# Clocks whose new registers take their leaf by the start's clock arrivals
# (eco_clocks): the core clock, whose port skew bound is 44.4 ps. The ring
# clock's is 250 ps, and its thin tree takes new registers at the nearest
# leaf.
set eco_clock_scored {clk}
set eco_gated_siblings 64

# Spare cells: one cluster a unit, named by the prefix of its registers. The
# kit has no multiplexer, so AO22 with an inverter stands in for one.
set spare_units {
    u_wb_stage_0.u_north_buffer. u_wb_stage_1.u_north_buffer. u_wb_stage_2.u_north_buffer.
    u_wb_stage_3.u_north_buffer. u_wb_stage_0.u_south_buffer. u_wb_stage_1.u_south_buffer.
    u_wb_stage_2.u_south_buffer. u_wb_stage_3.u_south_buffer.
    u_feeder_0. u_feeder_1. u_feeder_2. u_feeder_3. u_link_in. u_wb_out. u_ring_node.
}
set spare_mix {
    NAND2x1_ASAP7_75t_R 2 NAND2x2_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 2 NOR2x2_ASAP7_75t_R 1
    INVx2_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
