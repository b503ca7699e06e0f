// Writeback drain buffer
module zru_drain_buffer
  import zru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         screen_parity,
  input  logic         dr_valid,
  input  logic [63:0]  dr_data,
  input  logic [3:0]   dr_block,
  input  logic         dr_raw,
  input  logic         dr_last,
  output logic         dr_credit,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [3:0]   head_block,
  output logic         head_raw,
  output logic         head_last,
  output logic [1:0]   head_words,
  input  logic         head_take
);

  // A compressed block record is nine words, so its last beat holds one word
  // and leaves three lanes of its slot empty.
  localparam int COMPRESSED_WORDS = 9;
  localparam int EMPTY_LANES = 3;

  logic [255:0] slot_data [2];
  logic [3:0]   slot_block [2];
  logic [1:0]   slot_raw;
  logic [1:0]   slot_last;
  logic [1:0]   slot_words [2];
  logic [1:0]   slot_parity;
  logic [1:0]   slot_complete;
  logic [1:0]   next_complete;
  logic         write_slot;
  logic [1:0]   write_lane;
  logic         read_slot;
  logic         close_beat;
  logic [3:0]   block_word;
  logic         block_raw;
  logic [3:0]   tile_credits;
  logic [3:0]   free_lanes;
  logic         short_ahead;
  logic [4:0]   lanes_needed;
  logic         give_credit;
  logic [1:0]   block_parity;
  logic         word_clk;
  logic         state_clk;

  // write each word into its lane
  assign close_beat = dr_valid & (dr_last | (write_lane == 2'd3));

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic        lane_clk;
      logic [63:0] lane_data;

      zru_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (dr_valid & (write_slot == slot[0]) & (write_lane == lane[1:0])),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_data <= dr_data;
      end

      assign slot_data[slot][64*lane +: 64] = lane_data;
    end

    // Keep the beat's block, form and length. Each slot's tags are registers
    // of their own, not elements of an array, because the two slots load on
    // clocks of their own and an array written on two clocks reads as a
    // memory.
    logic       tag_clk;
    logic [3:0] tag_block;
    logic       tag_raw;
    logic       tag_last;
    logic [1:0] tag_words;
    logic       tag_parity;

    zru_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (dr_valid & (write_slot == slot[0])),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_block <= dr_block;
      tag_raw <= dr_raw;
      tag_last <= dr_last;
      tag_words <= write_lane;
      tag_parity <= block_parity[dr_block[3]];
    end

    assign slot_block[slot] = tag_block;
    assign slot_raw[slot] = tag_raw;
    assign slot_last[slot] = tag_last;
    assign slot_words[slot] = tag_words;
    assign slot_parity[slot] = tag_parity;

    assign next_complete[slot] = (slot_complete[slot] & ~(head_take & (read_slot == slot[0])))
                               | (close_beat & (write_slot == slot[0]));
  end

  // Clock the slot flags, slot pointers, credits and parity only when a word
  // arrives, a head leaves or a credit is given or under way, and in reset.
  // Nothing else changes them.
  zru_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (dr_valid | head_take | give_credit | dr_credit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // advance the slot pointers
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      slot_complete <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      slot_complete <= next_complete;
      write_slot <= write_slot ^ close_beat;
      read_slot <= read_slot ^ head_take;
    end
  end

  // Advance the write pointers on a drain word. The gate is also open in
  // reset, so that the reset acts between words.
  zru_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (dr_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      write_lane <= 2'd0;
      block_word <= 4'd0;
      block_raw <= 1'b0;
    end else begin
      write_lane <= close_beat ? 2'd0 : write_lane + 2'd1;
      block_word <= dr_last ? 4'd0 : block_word + 4'd1;
      block_raw <= dr_raw;
    end
  end

  // count lanes not yet spoken for
  always_comb begin
    case (slot_complete)
      2'b00: free_lanes = 4'(DRAIN_WORDS) - {2'b0, write_lane};
      2'b11: free_lanes = 4'd0;
      default: free_lanes = 4'(DRAIN_WORDS / 2) - {2'b0, write_lane};
    endcase
  end

  // Return a credit only if every word that the tile may then send still has
  // a lane. The tile counts words, but a compressed block's one-word last beat
  // takes a whole slot, so those three lanes are held back while that word is
  // still within the tile's credits.
  assign short_ahead = ~block_raw & ({1'b0, tile_credits} + {1'b0, block_word} >= 5'(COMPRESSED_WORDS - 1));
  assign lanes_needed = {1'b0, tile_credits} + 5'd1 + (short_ahead ? 5'(EMPTY_LANES) : 5'd0);
  assign give_credit = lanes_needed <= {1'b0, free_lanes};

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      tile_credits <= 4'(DRAIN_WORDS);
      dr_credit <= 1'b0;
    end else begin
      tile_credits <= tile_credits + {3'b0, give_credit} - {3'b0, dr_valid};
      dr_credit <= give_credit;
    end
  end

  // Offer the oldest complete beat, but only in the screen tile that the
  // column is passing. A block of the next one waits here, so that it never
  // blocks the stream that a late block of this one still needs.
  assign head_valid = slot_complete[read_slot] & (slot_parity[read_slot] == screen_parity);
  assign head_data = slot_data[read_slot];
  assign head_block = slot_block[read_slot];
  assign head_raw = slot_raw[read_slot];
  assign head_last = slot_last[read_slot];
  assign head_words = slot_words[read_slot];

  // Flip a block's parity at its last word. Each beat keeps the parity that
  // its block had when it was written, so the head needs no lookup.
  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      block_parity <= 2'b00;
    end else if (dr_valid & dr_last) begin
      block_parity[dr_block[3]] <= ~block_parity[dr_block[3]];
    end
  end

endmodule
