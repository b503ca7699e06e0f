// 4:2 compressor cell
module zru_compressor_4to2 (
  input  logic in0,
  input  logic in1,
  input  logic in2,
  input  logic in3,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic first_sum;
  logic second_sum;

  // carry_out does not depend on carry_in, so a row has no ripple
  assign first_sum = in0 ^ in1 ^ in2;
  assign carry_out = (in0 & in1) | (in0 & in2) | (in1 & in2);

  assign second_sum = first_sum ^ in3;
  assign sum = second_sum ^ carry_in;
  assign carry = (first_sum & in3) | (first_sum & carry_in) | (in3 & carry_in);

endmodule
