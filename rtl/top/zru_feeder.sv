// Broadcast feeder stage
module zru_feeder #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_block,
  input  logic [6:0]  in_id,
  input  logic [63:0] in_mask,
  input  logic        in_eot,
  input  logic [2:0]  in_func,
  input  logic [15:0] in_clear,
  input  logic [31:0] in_z0,
  input  logic [31:0] in_dzdx,
  input  logic [31:0] in_dzdy,
  output logic        north_valid,
  output logic        south_valid,
  output logic        east_valid,
  output logic [3:0]  out_block,
  output logic [6:0]  out_id,
  output logic [63:0] out_mask,
  output logic        out_eot,
  output logic [2:0]  out_func,
  output logic [15:0] out_clear,
  output logic [31:0] out_z0,
  output logic [31:0] out_dzdx,
  output logic [31:0] out_dzdy
);

  localparam logic [3:0] NORTH_TILE = 4'(COLUMN);
  localparam logic [3:0] SOUTH_TILE = 4'(COLUMN + 4);

  logic data_clk;

  // mark the owning tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      north_valid <= in_valid & (in_block[2:0] == NORTH_TILE[2:0]);
      south_valid <= in_valid & (in_block[2:0] == SOUTH_TILE[2:0]);
    end
  end

  // pass records for later columns east
  if (COLUMN < 3) begin : g_east
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        east_valid <= 1'b0;
      end else begin
        east_valid <= in_valid & (in_block[1:0] != NORTH_TILE[1:0]);
      end
    end
  end else begin : g_edge
    assign east_valid = 1'b0;
  end

  // load the record on a valid only
  zru_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_block <= in_block;
    out_id <= in_id;
    out_mask <= in_mask;
    out_eot <= in_eot;
    out_func <= in_func;
    out_clear <= in_clear;
    out_z0 <= in_z0;
    out_dzdx <= in_dzdx;
    out_dzdy <= in_dzdy;
  end

endmodule
