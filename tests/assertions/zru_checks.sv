// Bound checks of the tile gate, the reuse check's operands, the feeders, the RAM clocks and gated registers
bind zru_tile zru_gate_check u_gate_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .rec_valid   (rec_valid),
  .rec_eot     (rec_eot),
  .rec_credit  (rec_credit),
  .ram_ren     (ram_ren),
  .ram_wen     (ram_wen),
  .dr_valid    (dr_valid),
  .dr_last     (dr_last),
  .dr_credit   (dr_credit),
  .core_enable (core_enable)
);

bind zru_reuse_check zru_operand_check u_operand_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .compare      (compare),
  .check_store  (check_store),
  .check_slot   (check_slot),
  .slot_plane   (slot_plane),
  .record_plane (record_plane)
);

bind zru_feeder zru_feeder_check #(.COLUMN(COLUMN)) u_feeder_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_valid    (in_valid),
  .in_block    (in_block),
  .north_valid (north_valid),
  .south_valid (south_valid),
  .east_valid  (east_valid)
);

bind zru_raw_ram zru_ram_clock_check u_ram_clock_check (
  .clk       (clk),
  .ren       (ren),
  .wen       (wen),
  .read_clk  (read_clk),
  .write_clk (write_clk)
);

bind zru_plane_ram zru_ram_clock_check u_ram_clock_check (
  .clk       (clk),
  .ren       (ren),
  .wen       (wen),
  .read_clk  (read_clk),
  .write_clk (write_clk)
);

// Registers that load only on a transfer, each against a shadow on the free
// clock that loads on the transfer itself
bind zru_drain_buffer zru_hold_check #(.WIDTH(9)) u_tag_hold_0 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .enable  (dr_valid & (write_slot == 1'b0)),
  .load    ({dr_block, dr_raw, dr_last, write_lane, block_parity[dr_block[3]]}),
  .value   ({slot_block[0], slot_raw[0], slot_last[0], slot_words[0], slot_parity[0]})
);

bind zru_drain_buffer zru_hold_check #(.WIDTH(9)) u_tag_hold_1 (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .enable  (dr_valid & (write_slot == 1'b1)),
  .load    ({dr_block, dr_raw, dr_last, write_lane, block_parity[dr_block[3]]}),
  .value   ({slot_block[1], slot_raw[1], slot_last[1], slot_words[1], slot_parity[1]})
);

bind zru_drain_buffer zru_hold_check #(.WIDTH(7), .HAS_RESET(1'b1), .RESET_VALUE(7'd0)) u_pointer_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .enable  (dr_valid | ~rst_n),
  .load    ({(dr_last | (write_lane == 2'd3)) ? 2'd0 : write_lane + 2'd1, dr_last ? 4'd0 : block_word + 4'd1, dr_raw}),
  .value   ({write_lane, block_word, block_raw})
);

bind zru_drain_buffer zru_hold_check #(.WIDTH(11), .HAS_RESET(1'b1), .RESET_VALUE({2'b00, 1'b0, 1'b0, 4'd8, 1'b0, 2'b00}))
    u_state_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .enable  (dr_valid | head_take | give_credit | dr_credit | ~rst_n),
  .load    ({(slot_complete & ~({head_take & read_slot, head_take & ~read_slot}))
                 | ({2{dr_valid & (dr_last | (write_lane == 2'd3))}} & {write_slot, ~write_slot}),
             write_slot ^ (dr_valid & (dr_last | (write_lane == 2'd3))),
             read_slot ^ head_take,
             tile_credits + {3'b0, give_credit} - {3'b0, dr_valid},
             give_credit,
             (dr_valid & dr_last) ? block_parity ^ {dr_block[3], ~dr_block[3]} : block_parity}),
  .value   ({slot_complete, write_slot, read_slot, tile_credits, dr_credit, block_parity})
);

bind zru_link_in zru_hold_check #(.WIDTH(5), .HAS_RESET(1'b1), .RESET_VALUE(5'b10000)) u_count_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .enable  ((rs_cv_valid & rs_cv_ready) | ~rst_n),
  .load    ({rs_cv_eot & (eot_count == 4'd15), eot_count + {3'd0, rs_cv_eot}}),
  .value   ({tile_start, eot_count})
);

bind zru_link_in zru_hold_check #(.WIDTH(19)) u_settings_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .enable  ((rs_cv_valid & rs_cv_ready) | ~rst_n),
  .load    ((rs_cv_valid & rs_cv_ready & tile_start) ? {settings_func, settings_clear} : {tile_func, tile_clear}),
  .value   ({tile_func, tile_clear})
);

bind zru_link_in zru_hold_check #(.WIDTH(9)) u_read_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .enable  (rs_cv_valid & rs_cv_ready),
  .load    ({rs_cv_id, write_entry}),
  .value   ({read_id, read_target})
);

bind zru_ring_node zru_hold_check #(.WIDTH(20)) u_capture_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .enable  (capture),
  .load    ({offer_func, offer_clear, request_sync}),
  .value   ({func, clear, ack})
);

bind zru_ring_node zru_request_check u_request_check (
  .ring_clk   (ring_clk),
  .ring_rst_n (ring_rst_n),
  .write_zcfg (write_zcfg),
  .core_ready (core_ready),
  .ready_seen (ready_seen),
  .toggle     (toggle)
);
