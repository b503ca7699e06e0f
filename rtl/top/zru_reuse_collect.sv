// Reuse flags of the tiles
module zru_reuse_collect (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] tile_flag,
  input  logic       enable,
  output logic       mismatch
);

  // Register each flag beside its tile, then merge them on the way to the
  // ring node. The enable is the core's own copy, so a disabled check
  // reports nothing. The nine registers run on the free clock: behind one
  // gate they would share one branch along the spine, and the tree could not
  // balance them with the port registers beside them.
  logic [7:0] flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 8'd0;
      mismatch <= 1'b0;
    end else begin
      flag <= tile_flag;
      mismatch <= enable & |flag;
    end
  end

endmodule
