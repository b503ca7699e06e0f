// Writeback output stage
module zru_wb_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_block,
  input  logic         in_raw,
  input  logic         in_last,
  input  logic [1:0]   in_words,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [255:0] wb_data,
  output logic [3:0]   wb_block,
  output logic         wb_raw,
  output logic         wb_last
);

  logic [255:0] beat_data;
  logic         head_valid;
  logic         take;
  logic         send;
  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;
  logic         skid_valid;
  logic         skid_select;
  logic [255:0] skid_data;
  logic [3:0]   skid_block;
  logic         skid_raw;
  logic         skid_last;

  // zero the lanes past the beat's last word
  assign beat_data[63:0] = in_data[63:0];

  for (genvar lane = 1; lane < 4; lane++) begin : g_lane
    assign beat_data[64*lane +: 64] = (in_words >= lane[1:0]) ? in_data[64*lane +: 64] : 64'd0;
  end

  // Gate the valid with the reset, which the synchronizer asserts as soon as
  // rst_n falls, so that no beat leaves at the edge that resets the head.
  assign wb_valid = head_valid & rst_n;

  // The port registers hold the head, and a skid entry takes a beat that
  // arrives while the head waits, so wb_ready reaches flop enables only.
  assign in_ready = ~skid_valid;
  assign take = in_valid & ~skid_valid;
  assign send = wb_valid & wb_ready;
  assign head_load = (send | ~head_valid) & (skid_valid | take);
  assign skid_load = take & head_valid & ~send;

  // A copy of skid_valid steers the wide head mux, so that the ready sent
  // west never waits for the buffers of that fanout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~send) | skid_valid | take;
      skid_valid <= skid_valid ? ~send : skid_load;
      skid_select <= skid_valid ? ~send : skid_load;
    end
  end

  // Open the head gate in reset too, so the port's control bits are known.
  zru_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  zru_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      wb_block <= 4'd0;
      wb_raw <= 1'b0;
      wb_last <= 1'b0;
    end else if (skid_select) begin
      wb_data <= skid_data;
      wb_block <= skid_block;
      wb_raw <= skid_raw;
      wb_last <= skid_last;
    end else begin
      wb_data <= beat_data;
      wb_block <= in_block;
      wb_raw <= in_raw;
      wb_last <= in_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_block <= in_block;
    skid_raw <= in_raw;
    skid_last <= in_last;
  end

endmodule
