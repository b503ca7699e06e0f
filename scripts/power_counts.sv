`timescale 1ns/1ps
// Plane-table and register counts over a bench window

// Read the window from the plusargs
function automatic void counts_window(output real from_ns, output real to_ns);
  if (!$value$plusargs("counts_from_ns=%f", from_ns) || !$value$plusargs("counts_to_ns=%f", to_ns))
    $fatal(1, "counts: give +counts_from_ns and +counts_to_ns");
endfunction

// One register group: the rising edges that reach it in the window, and
// those after which it holds the value that it had before, both counted
// once a flop. Values are taken at the falling edge, where the bench drives
// nothing and every register and gate enable is settled.
module power_counts_register #(
  parameter int WIDTH = 1,
  parameter string CLOCKING = "free"
) (
  input logic             clock,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  real from_ns;
  real to_ns;
  longint edges = 0;
  longint unchanged = 0;
  logic [WIDTH-1:0] held;
  logic armed = 1'b0;
  logic judge = 1'b0;

  // report after the last edge of the window has been judged
  initial begin
    counts_window(from_ns, to_ns);
    #(to_ns + 12.0);
    $display("REGISTER %m %s %0d %0d %0d", CLOCKING, WIDTH, edges, unchanged);
  end

  always @(negedge clock) begin
    if (judge && value === held)
      unchanged += WIDTH;
    judge = 1'b0;
    held = value;
    armed = load;
  end

  always @(posedge clock) begin
    if ($realtime > from_ns && $realtime < to_ns && armed === 1'b1) begin
      edges += WIDTH;
      judge = 1'b1;
    end
  end

endmodule

// A register behind a clock gate takes an edge in each cycle with the
// gate's enable or test enable
`define GATED(instance, enable, bits, register) \
  power_counts_register #(.WIDTH(bits), .CLOCKING("gated")) instance (.clock(clk), .load(enable), .value(register));

`define FREE(instance, source, bits, register) \
  power_counts_register #(.WIDTH(bits)) instance (.clock(source), .load(1'b1), .value(register));

// Gate enable of a clock gate instance, as seen from the bound unit
`define LOAD(gate) (gate.enable | gate.test_enable)

// Plane-table reads and writes of the link input
module power_counts_plane (
  input logic        clk,
  input logic        plane_ren,
  input logic [6:0]  plane_raddr,
  input logic        plane_wen,
  input logic [6:0]  plane_waddr,
  input logic [95:0] plane_wdata,
  input logic        read_forward
);

  localparam int SIZES = 7;
  localparam int SIZE [SIZES] = '{1, 2, 4, 8, 16, 32, 64};

  real from_ns;
  real to_ns;
  logic        sampled_ren;
  logic [6:0]  sampled_raddr;
  logic        sampled_wen;
  logic [6:0]  sampled_waddr;
  logic [95:0] sampled_wdata;
  logic        sampled_forward;
  int reads = 0;
  int same_as_last = 0;
  int same_no_write = 0;
  int forwards = 0;
  int writes = 0;
  int same_writes = 0;
  int hits [SIZES] = '{default: 0};
  int recent [$];
  bit written [128];
  bit known [128];
  logic [95:0] entries [128];
  logic [6:0] last_id;
  bit last_valid = 1'b0;
  bit no_write_since = 1'b0;

  initial begin
    counts_window(from_ns, to_ns);
    #(to_ns + 12.0);
    $display("PLANE records %0d", reads + forwards);
    $display("PLANE reads %0d", reads);
    $display("PLANE reads_same_as_last %0d", same_as_last);
    $display("PLANE reads_same_no_write_at_all %0d", same_no_write);
    for (int size = 0; size < SIZES; size++)
      $display("PLANE reads_in_last_%0d %0d", SIZE[size], hits[size]);
    $display("PLANE forwards %0d", forwards);
    $display("PLANE writes %0d", writes);
    $display("PLANE writes_same_coefficients %0d", same_writes);
  end

  always @(negedge clk) begin
    sampled_ren = plane_ren;
    sampled_raddr = plane_raddr;
    sampled_wen = plane_wen;
    sampled_waddr = plane_waddr;
    sampled_wdata = plane_wdata;
    sampled_forward = read_forward;
  end

  // Follow the table from the start, and count in the window only. A read
  // is judged against the writes before its cycle, and a write in the same
  // cycle then clears what the read left.
  always @(posedge clk) begin
    automatic bit counted = $realtime > from_ns && $realtime < to_ns;
    automatic int position = -1;

    if (sampled_ren === 1'b1) begin
      foreach (recent[index])
        if (recent[index] == int'(sampled_raddr))
          position = index;
      if (counted) begin
        reads++;
        if (last_valid && sampled_raddr == last_id)
          same_as_last++;
        if (no_write_since && sampled_raddr == last_id)
          same_no_write++;
        for (int size = 0; size < SIZES; size++)
          if (position >= 0 && position < SIZE[size] && !written[sampled_raddr])
            hits[size]++;
      end
      if (position >= 0)
        recent.delete(position);
      recent.push_front(int'(sampled_raddr));
      if (recent.size() > SIZE[SIZES-1])
        void'(recent.pop_back());
      written[sampled_raddr] = 1'b0;
      last_id = sampled_raddr;
      last_valid = 1'b1;
      no_write_since = 1'b1;
    end

    if (sampled_forward === 1'b1 && counted)
      forwards++;

    if (sampled_wen === 1'b1) begin
      if (counted) begin
        writes++;
        if (known[sampled_waddr] && entries[sampled_waddr] === sampled_wdata)
          same_writes++;
      end
      entries[sampled_waddr] = sampled_wdata;
      known[sampled_waddr] = 1'b1;
      written[sampled_waddr] = 1'b1;
      if (sampled_waddr == last_id)
        last_valid = 1'b0;
      no_write_since = 1'b0;
    end
  end

endmodule

// Register groups of each top unit, one group a clock and enable. The
// groups of each unit come in through the ports of its bound counter.

module power_counts_link_in (
  input logic clk,
  input logic [2:0] control,
  input logic setup_load,
  input logic [102:0] setup,
  input logic write_load,
  input logic [102:0] write,
  input logic [1:0] read_enables,
  input logic [8:0] read_address,
  input logic [4:0] tile_count,
  input logic [18:0] tile_settings,
  input logic [13:0] buffer_state,
  input logic [23:0] credits,
  input logic [2:0] record_loads,
  input logic [284:0] records,
  input logic [2:0] coeff_loads,
  input logic [287:0] coeffs
);

  `FREE(control_registers, clk, 3, control)
  `GATED(setup_registers, setup_load, 103, setup)
  `GATED(write_registers, write_load, 103, write)
  `FREE(read_enable_registers, clk, 2, read_enables)
  `FREE(read_address_registers, clk, 9, read_address)
  `FREE(tile_count_registers, clk, 5, tile_count)
  `FREE(tile_settings_registers, clk, 19, tile_settings)
  `FREE(buffer_registers, clk, 14, buffer_state)

  for (genvar tile = 0; tile < 8; tile++) begin : g_credit_counts
    `FREE(credit_registers, clk, 3, credits[3*tile +: 3])
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry_counts
    `GATED(record_registers, record_loads[entry], 95, records[95*entry +: 95])
    `GATED(coeff_registers, coeff_loads[entry], 96, coeffs[96*entry +: 96])
  end

endmodule

module power_counts_feeder #(
  parameter int COLUMN = 0
) (
  input logic clk,
  input logic [2:0] valids,
  input logic data_load,
  input logic [190:0] data
);

  // the last column has no east valid
  if (COLUMN < 3) begin : g_east_counts
    `FREE(valid_registers, clk, 3, valids)
  end else begin : g_edge_counts
    `FREE(valid_registers, clk, 2, valids[1:0])
  end
  `GATED(data_registers, data_load, 191, data)

endmodule

module power_counts_wb_stage #(
  parameter int COLUMN = 0
) (
  input logic clk,
  input logic [2:0] turn,
  input logic out_load,
  input logic [263:0] out_beat,
  input logic [2:0] skid_control,
  input logic skid_load,
  input logic [263:0] skid_beat,
  input logic [4:0] count
);

  `FREE(turn_registers, clk, 3, turn)
  `GATED(out_registers, out_load, 264, out_beat)

  // Every column but the last has a skid entry and follows the parity; the
  // last holds the valid alone and counts blocks.
  if (COLUMN < 3) begin : g_skid_counts
    `FREE(skid_control_registers, clk, 3, skid_control)
    `GATED(skid_registers, skid_load, 264, skid_beat)
    `FREE(parity_registers, clk, 1, count[0])
  end else begin : g_plain_counts
    `FREE(valid_registers, clk, 1, skid_control[0])
    `FREE(count_registers, clk, 5, count)
  end

endmodule

module power_counts_drain_buffer (
  input logic clk,
  input logic [17:0] slots,
  input logic [7:0] lane_loads,
  input logic [511:0] lanes,
  input logic [3:0] pointers,
  input logic [6:0] position,
  input logic [4:0] credits,
  input logic [1:0] parity
);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_counts
    `FREE(slot_registers, clk, 9, slots[9*slot +: 9])
  end
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_counts
    `GATED(lane_registers, lane_loads[lane], 64, lanes[64*lane +: 64])
  end
  `FREE(pointer_registers, clk, 4, pointers)
  `FREE(position_registers, clk, 7, position)
  `FREE(credit_registers, clk, 5, credits)
  `FREE(parity_registers, clk, 2, parity)

endmodule

module power_counts_wb_out (
  input logic clk,
  input logic [2:0] control,
  input logic head_load,
  input logic [261:0] head,
  input logic skid_load,
  input logic [261:0] skid
);

  `FREE(control_registers, clk, 3, control)
  `GATED(head_registers, head_load, 262, head)
  `GATED(skid_registers, skid_load, 262, skid)

endmodule

module power_counts_ring_node (
  input logic ring_clk,
  input logic clk,
  input logic ready_seen,
  input logic [18:0] zcfg,
  input logic [18:0] offer,
  input logic [2:0] request,
  input logic ring_valid,
  input logic [40:0] ring_packet,
  input logic [1:0] ack_sync,
  input logic [1:0] ready_sync,
  input logic [1:0] request_sync,
  input logic request_seen,
  input logic [18:0] settings,
  input logic ack,
  input logic [4:0] wake,
  input logic [5:0] qualify
);

  `FREE(ready_seen_registers, ring_clk, 1, ready_seen)
  `FREE(zcfg_registers, ring_clk, 19, zcfg)
  `FREE(offer_registers, ring_clk, 19, offer)
  `FREE(request_registers, ring_clk, 3, request)
  `FREE(ring_valid_registers, ring_clk, 1, ring_valid)
  `FREE(ring_packet_registers, ring_clk, 41, ring_packet)
  `FREE(ack_sync_registers, ring_clk, 2, ack_sync)
  `FREE(ready_sync_registers, ring_clk, 2, ready_sync)
  `FREE(request_sync_registers, clk, 2, request_sync)
  `FREE(request_seen_registers, clk, 1, request_seen)
  `FREE(settings_registers, clk, 19, settings)
  `FREE(ack_registers, clk, 1, ack)
  `FREE(wake_registers, clk, 5, wake)
  `FREE(qualify_registers, clk, 6, qualify)

endmodule

module power_counts_top (
  input logic clk,
  input logic ring_clk,
  input logic [19:0] credits,
  input logic [1:0] core_reset,
  input logic [1:0] ring_reset
);

  // The credit pipe of tile t has t % 4 + 1 stages, 20 flops in all
  for (genvar tile = 0; tile < 8; tile++) begin : g_credit_counts
    localparam int FIRST = (tile / 4) * 10 + (tile % 4) * (tile % 4 + 1) / 2;
    `FREE(credit_registers, clk, tile % 4 + 1, credits[FIRST +: tile % 4 + 1])
  end
  `FREE(core_reset_registers, clk, 2, core_reset)
  `FREE(ring_reset_registers, ring_clk, 2, ring_reset)

endmodule

// Bench with the counters bound into the top's units
module power_counts;

  zru_tb bench ();

  initial begin
    real from_ns;
    real to_ns;

    counts_window(from_ns, to_ns);
    $display("[%.3f ns] counts: window %.3f to %.3f ns", $realtime, from_ns, to_ns);
  end

endmodule

bind zru_link_in power_counts_plane u_plane_counts (
  .clk, .plane_ren, .plane_raddr, .plane_wen, .plane_waddr, .plane_wdata, .read_forward);

bind zru_link_in power_counts_link_in u_counts (
  .clk,
  .control ({rs_pl_ready, setup_write, write_valid}),
  .setup_load (`LOAD(u_setup_gate)),
  .setup ({setup_id, setup_coeff}),
  .write_load (`LOAD(u_write_gate)),
  .write ({write_id, write_coeff}),
  .read_enables ({read_ren, read_forward}),
  .read_address ({read_id, read_target}),
  .tile_count ({tile_start, eot_count}),
  .tile_settings ({tile_func, tile_clear}),
  .buffer_state ({entry_count, write_entry, read_entry, head_tile, dispatch, rs_cv_ready, coeff_on_ram}),
  .credits ({credits[7], credits[6], credits[5], credits[4], credits[3], credits[2], credits[1], credits[0]}),
  .record_loads ({`LOAD(g_entry[2].u_entry_gate), `LOAD(g_entry[1].u_entry_gate), `LOAD(g_entry[0].u_entry_gate)}),
  .records ({g_entry[2].record, g_entry[2].record_tile, g_entry[1].record, g_entry[1].record_tile,
             g_entry[0].record, g_entry[0].record_tile}),
  .coeff_loads ({`LOAD(g_entry[2].u_coeff_gate), `LOAD(g_entry[1].u_coeff_gate), `LOAD(g_entry[0].u_coeff_gate)}),
  .coeffs ({g_entry[2].coeff, g_entry[1].coeff, g_entry[0].coeff}));

bind zru_feeder power_counts_feeder #(.COLUMN(COLUMN)) u_counts (
  .clk,
  .valids ({east_valid, north_valid, south_valid}),
  .data_load (`LOAD(u_data_gate)),
  .data ({out_block, out_id, out_mask, out_eot, out_func, out_clear, out_z0, out_dzdx, out_dzdy}));

// The skid entry and the block count exist in some columns only, so each
// kind of column has its own bind
bind zru_wb_stage : power_counts.bench.dut.u_wb_stage_0, power_counts.bench.dut.u_wb_stage_1,
    power_counts.bench.dut.u_wb_stage_2
  power_counts_wb_stage #(.COLUMN(COLUMN)) u_counts (
    .clk,
    .turn ({west_count, north_first}),
    .out_load (`LOAD(u_out_gate)),
    .out_beat ({east_words, east_last, east_raw, east_block, east_data}),
    .skid_control ({g_skid.skid_valid, g_skid.skid_select, east_valid}),
    .skid_load (`LOAD(g_skid.u_skid_gate)),
    .skid_beat (g_skid.skid_beat),
    .count ({4'd0, screen_parity}));

bind zru_wb_stage : power_counts.bench.dut.u_wb_stage_3
  power_counts_wb_stage #(.COLUMN(COLUMN)) u_counts (
    .clk,
    .turn ({west_count, north_first}),
    .out_load (`LOAD(u_out_gate)),
    .out_beat ({east_words, east_last, east_raw, east_block, east_data}),
    .skid_control ({2'd0, east_valid}),
    .skid_load (1'b0),
    .skid_beat ('0),
    .count ({g_count.block_count, screen_parity}));

bind zru_drain_buffer power_counts_drain_buffer u_counts (
  .clk,
  .slots ({slot_block[1], slot_raw[1], slot_last[1], slot_words[1], slot_parity[1],
           slot_block[0], slot_raw[0], slot_last[0], slot_words[0], slot_parity[0]}),
  .lane_loads ({`LOAD(g_slot[1].g_lane[3].u_lane_gate), `LOAD(g_slot[1].g_lane[2].u_lane_gate),
                `LOAD(g_slot[1].g_lane[1].u_lane_gate), `LOAD(g_slot[1].g_lane[0].u_lane_gate),
                `LOAD(g_slot[0].g_lane[3].u_lane_gate), `LOAD(g_slot[0].g_lane[2].u_lane_gate),
                `LOAD(g_slot[0].g_lane[1].u_lane_gate), `LOAD(g_slot[0].g_lane[0].u_lane_gate)}),
  .lanes ({g_slot[1].g_lane[3].lane_data, g_slot[1].g_lane[2].lane_data,
           g_slot[1].g_lane[1].lane_data, g_slot[1].g_lane[0].lane_data,
           g_slot[0].g_lane[3].lane_data, g_slot[0].g_lane[2].lane_data,
           g_slot[0].g_lane[1].lane_data, g_slot[0].g_lane[0].lane_data}),
  .pointers ({slot_complete, write_slot, read_slot}),
  .position ({write_lane, block_word, block_raw}),
  .credits ({tile_credits, dr_credit}),
  .parity (block_parity));

bind zru_wb_out power_counts_wb_out u_counts (
  .clk,
  .control ({wb_valid, skid_valid, skid_select}),
  .head_load (`LOAD(u_head_gate)),
  .head ({wb_data, wb_block, wb_raw, wb_last}),
  .skid_load (`LOAD(u_skid_gate)),
  .skid ({skid_data, skid_block, skid_raw, skid_last}));

bind zru_ring_node power_counts_ring_node u_counts (
  .ring_clk, .clk, .ready_seen,
  .zcfg ({zcfg_func, zcfg_clear}),
  .offer ({offer_func, offer_clear}),
  .request ({request, repost, busy}),
  .ring_valid (ring_out_valid),
  .ring_packet ({ring_out_write, ring_out_addr, ring_out_data}),
  .ack_sync ({u_ack_sync.meta, u_ack_sync.q}),
  .ready_sync ({u_ready_sync.meta, u_ready_sync.q}),
  .request_sync ({u_request_sync.meta, u_request_sync.q}),
  .request_seen,
  .settings ({func, clear}),
  .ack,
  .wake ({wake, awake}),
  .qualify ({filled, quiet, refreshed, settings_valid}));

bind zru power_counts_top u_counts (
  .clk, .ring_clk,
  .credits ({g_credit[7].credit_pipe, g_credit[6].credit_pipe, g_credit[5].credit_pipe, g_credit[4].credit_pipe,
             g_credit[3].credit_pipe, g_credit[2].credit_pipe, g_credit[1].credit_pipe, g_credit[0].credit_pipe}),
  .core_reset ({u_core_reset_sync.meta, u_core_reset_sync.sync_rst_n}),
  .ring_reset ({u_ring_reset_sync.meta, u_ring_reset_sync.sync_rst_n}));
