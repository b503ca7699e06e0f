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
  logic        read_clk;
  logic        write_clk;

  // widen sample enables to bits
  assign bit_mask = {{16{wmask[3]}}, {16{wmask[2]}}, {16{wmask[1]}}, {16{wmask[0]}}};

  // Each clock runs only in a cycle in which the macro acts: the gate's
  // enable is the macro's own enable pin. The gates clock no scan flop, so
  // their test enable is tied low; in shift the clocks follow the enables.
  zru_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  zru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (bit_mask)
  );

endmodule
