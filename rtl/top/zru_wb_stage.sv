// Writeback column stage
module zru_wb_stage #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         east_parity,
  output logic         screen_parity,
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [255:0] west_data,
  input  logic [3:0]   west_block,
  input  logic         west_raw,
  input  logic         west_last,
  input  logic [1:0]   west_words,
  input  logic         north_dr_valid,
  input  logic [63:0]  north_dr_data,
  input  logic [3:0]   north_dr_block,
  input  logic         north_dr_raw,
  input  logic         north_dr_last,
  output logic         north_dr_credit,
  input  logic         south_dr_valid,
  input  logic [63:0]  south_dr_data,
  input  logic [3:0]   south_dr_block,
  input  logic         south_dr_raw,
  input  logic         south_dr_last,
  output logic         south_dr_credit,
  output logic         east_valid,
  input  logic         east_ready,
  output logic [255:0] east_data,
  output logic [3:0]   east_block,
  output logic         east_raw,
  output logic         east_last,
  output logic [1:0]   east_words
);

  logic         north_valid;
  logic [255:0] north_data;
  logic [3:0]   north_block;
  logic         north_raw;
  logic         north_last;
  logic [1:0]   north_words;
  logic         south_valid;
  logic [255:0] south_data;
  logic [3:0]   south_block;
  logic         south_raw;
  logic         south_last;
  logic [1:0]   south_words;
  localparam bit LAST_COLUMN = COLUMN == 3;

  logic [1:0]   west_count;
  logic         north_first;
  logic         prefer_west;
  logic         pick_north;
  logic         take_west;
  logic [2:0]   grant;
  logic         push;
  logic         out_load;
  logic         out_clk;
  logic [255:0] select_data;
  logic [3:0]   select_block;
  logic         select_raw;
  logic         select_last;
  logic [1:0]   select_words;
  logic [263:0] select_beat;
  logic [263:0] out_beat;

  zru_drain_buffer u_north_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .screen_parity (screen_parity),
    .dr_valid      (north_dr_valid),
    .dr_data       (north_dr_data),
    .dr_block      (north_dr_block),
    .dr_raw        (north_dr_raw),
    .dr_last       (north_dr_last),
    .dr_credit     (north_dr_credit),
    .head_valid    (north_valid),
    .head_data     (north_data),
    .head_block    (north_block),
    .head_raw      (north_raw),
    .head_last     (north_last),
    .head_words    (north_words),
    .head_take     (grant[1] & push)
  );

  zru_drain_buffer u_south_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .screen_parity (screen_parity),
    .dr_valid      (south_dr_valid),
    .dr_data       (south_dr_data),
    .dr_block      (south_dr_block),
    .dr_raw        (south_dr_raw),
    .dr_last       (south_dr_last),
    .dr_credit     (south_dr_credit),
    .head_valid    (south_valid),
    .head_data     (south_data),
    .head_block    (south_block),
    .head_raw      (south_raw),
    .head_last     (south_last),
    .head_words    (south_words),
    .head_take     (grant[2] & push)
  );

  // Share the port evenly between tiles. The west stream carries 2*COLUMN
  // tiles against this column's two, so it wins COLUMN beats in a row before
  // the column's own buffers, in turn, get one. Plain rotation would leave the
  // western tiles to end each screen tile at their own drain rate.
  assign prefer_west = west_count != 2'(COLUMN);
  assign pick_north = north_valid & (north_first | ~south_valid);
  assign take_west = west_valid & (prefer_west | ~(north_valid | south_valid));
  assign grant[0] = take_west;
  assign grant[1] = ~take_west & pick_north;
  assign grant[2] = ~take_west & south_valid & ~pick_north;

  // count the west stream's turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_count <= 2'd0;
      north_first <= 1'b1;
    end else if (push) begin
      if (take_west) begin
        west_count <= west_count + {1'b0, prefer_west};
      end else begin
        west_count <= 2'd0;
        north_first <= grant[2];
      end
    end
  end

  // select the granted beat
  assign select_data = ({256{grant[0]}} & west_data)
                     | ({256{grant[1]}} & north_data)
                     | ({256{grant[2]}} & south_data);
  assign select_block = ({4{grant[0]}} & west_block)
                      | ({4{grant[1]}} & north_block)
                      | ({4{grant[2]}} & south_block);
  assign select_raw = (grant[0] & west_raw) | (grant[1] & north_raw) | (grant[2] & south_raw);
  assign select_last = (grant[0] & west_last) | (grant[1] & north_last) | (grant[2] & south_last);
  assign select_words = ({2{grant[0]}} & west_words)
                      | ({2{grant[1]}} & north_words)
                      | ({2{grant[2]}} & south_words);

  assign select_beat = {select_words, select_last, select_raw, select_block, select_data};

  // Take a beat whenever the skid entry is free. The ready sent west then
  // depends on this column's own flops alone, so it never chains through the
  // columns to the east. The last column goes without, since the output
  // stage's skid entry already registers the ready that it sees.
  if (!LAST_COLUMN) begin : g_skid
    logic         send;
    logic         skid_load;
    logic         skid_clk;
    logic         skid_valid;
    logic         skid_select;
    logic [263:0] skid_beat;

    assign push = ~skid_valid & (grant != 3'b000);
    assign west_ready = ~skid_valid & grant[0];

    // hold a beat in the skid entry while the east stalls
    assign send = east_valid & east_ready;
    assign out_load = (send | ~east_valid) & (skid_valid | push);
    assign skid_load = push & east_valid & ~send;
    assign out_beat = skid_select ? skid_beat : select_beat;

    // A copy of skid_valid steers the wide beat mux, so that the push and the
    // buffer pointers never wait for the buffers of that fanout.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_valid <= 1'b0;
        skid_valid <= 1'b0;
        skid_select <= 1'b0;
      end else begin
        east_valid <= (east_valid & ~send) | skid_valid | push;
        skid_valid <= skid_valid ? ~send : skid_load;
        skid_select <= skid_valid ? ~send : skid_load;
      end
    end

    zru_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_beat <= select_beat;
    end
  end else begin : g_plain
    logic advance;

    // move when the stage register is free or leaving
    assign advance = ~east_valid | east_ready;
    assign push = advance & (grant != 3'b000);
    assign west_ready = advance & grant[0];
    assign out_load = push;
    assign out_beat = select_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_valid <= 1'b0;
      end else if (advance) begin
        east_valid <= push;
      end
    end
  end

  // load the stage register
  zru_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {east_words, east_last, east_raw, east_block, east_data} <= out_beat;
  end

  // Count blocks out of the last merge and open the next screen tile after
  // sixteen. No beat can pass another beyond that merge, so the next screen
  // tile may enter there at once. Each column to the west sees the change one
  // register later, which only delays it.
  if (LAST_COLUMN) begin : g_count
    logic [3:0] block_count;
    logic       unused_east_parity;

    assign unused_east_parity = east_parity;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block_count <= 4'd0;
        screen_parity <= 1'b0;
      end else if (push & select_last) begin
        block_count <= block_count + 4'd1;
        if (block_count == 4'd15) begin
          screen_parity <= ~screen_parity;
        end
      end
    end
  end else begin : g_follow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        screen_parity <= 1'b0;
      end else begin
        screen_parity <= east_parity;
      end
    end
  end

endmodule
