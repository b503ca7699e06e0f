// Plane evaluator, final add and clamp
module zru_depth_resolve (
  input  logic [39:0] sum,
  input  logic [39:0] carry,
  output logic [15:0] depth
);

  // the low 16 bits only carry into the depth
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] accumulator;
  /* verilator lint_on UNUSEDSIGNAL */

  assign accumulator = sum + carry;

  // clamp the rounded depth to 0..65535
  always_comb begin
    if (accumulator[39]) begin
      depth = 16'h0000;
    end else if (|accumulator[38:32]) begin
      depth = 16'hFFFF;
    end else begin
      depth = accumulator[31:16];
    end
  end

endmodule
