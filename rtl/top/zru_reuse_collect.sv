// Reuse flags of the tiles
module zru_reuse_collect (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] tile_flag,
  input  logic       enable,
  output logic       mismatch
);

  // The registers run only while a flag is on its way, and in reset
  logic [7:0] flag;
  logic       collect_enable;
  logic       collect_clk;

  assign collect_enable = ~rst_n | |tile_flag | |flag | mismatch;

  zru_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect_enable),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  // Register each flag beside its tile, then merge them on the way to the
  // ring node. The enable is the core's own copy, so a disabled check
  // reports nothing.
  always_ff @(posedge collect_clk) begin
    if (!rst_n) begin
      flag <= 8'd0;
      mismatch <= 1'b0;
    end else begin
      flag <= tile_flag;
      mismatch <= enable & |flag;
    end
  end

endmodule
