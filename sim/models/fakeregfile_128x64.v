// Behavioural model of fakeregfile_128x64
module fakeregfile_128x64 (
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
  input  [6:0]      raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input  [6:0]      waddr_in;
  input  [63:0]     wdata_in;
  input  [63:0]     wmask_in;

  reg [63:0] memory [0:127];
  integer word;

  // read, giving X when a write hits the same word
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in !== 1'b0 && waddr_in === raddr_in)
      rdata_out <= {64{1'bx}};
    else if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // write under the bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (word = 0; word < 128; word = word + 1)
        memory[word] <= {64{1'bx}};
  end

endmodule
