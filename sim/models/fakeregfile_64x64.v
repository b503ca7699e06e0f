// Behavioural model of fakeregfile_64x64
module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             ren_in;
  input  [5:0]      raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input  [5:0]      waddr_in;
  input  [63:0]     wdata_in;
  input  [63:0]     wmask_in;

  reg [63:0] memory [0:63];
  integer bit_index;

  // Read a word. A write to the same word in the same cycle leaves the read
  // data unknown, as in the macro.
  always @(posedge rclk) begin
    if (ren_in == 1'b1) begin
      if (wen_in == 1'b1 && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // write the bits that the mask enables
  always @(posedge wclk) begin
    if (wen_in == 1'b1) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
        if (wmask_in[bit_index] == 1'b1)
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
    end
  end

endmodule
