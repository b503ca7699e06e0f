// Row of 4:2 compressors
module zru_compressor_row #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The row wraps modulo 2^WIDTH, so the carries out of the top column are
  // left unconnected.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH:0] chain;
  logic [WIDTH-1:0] column_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain[0] = 1'b0;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_column
    zru_compressor_4to2 u_cell (
      .in0       (in0[bit_index]),
      .in1       (in1[bit_index]),
      .in2       (in2[bit_index]),
      .in3       (in3[bit_index]),
      .carry_in  (chain[bit_index]),
      .sum       (sum[bit_index]),
      .carry     (column_carry[bit_index]),
      .carry_out (chain[bit_index+1])
    );
  end

  // shift carries to the next column
  assign carry = {column_carry[WIDTH-2:0], 1'b0};

endmodule
