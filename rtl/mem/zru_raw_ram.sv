// Raw depth RAM wrapper
module zru_raw_ram (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [3:0]  wmask
);

  logic [63:0] bit_mask;

  // widen sample enables to bits
  assign bit_mask = {{16{wmask[3]}}, {16{wmask[2]}}, {16{wmask[1]}}, {16{wmask[0]}}};

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (bit_mask)
  );

endmodule
