// Plane evaluator, partial products and compression
module zru_plane_rows (
  input  logic [31:0] z0,
  input  logic [31:0] dzdx,
  input  logic [31:0] dzdy,
  input  logic [4:0]  x,
  input  logic [4:0]  y,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  // Radix-4 Booth recoding with a reduced sign extension and a tree of 4:2
  // compressors, after "A Reconfigurable High-Performance Multiplier Based on
  // Multi-Granularity Design and Parallel Acceleration", Sections IV.A and
  // IV.C, without its sub-word modes. The offsets are unsigned 5-bit values,
  // so three digits cover each and the top digit is never negative.

  // 0x8000 rounding, less 2^(32+2i) for each of the six inverted sign bits
  localparam logic [39:0] CONSTANT_ROW = 40'hD6_0000_8000;

  logic [6:0] x_padded;
  logic [6:0] y_padded;
  logic [2:0][32:0] x_rows;
  logic [2:0][32:0] y_rows;

  // The top digit is never negative, so bit 2 is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] x_negative;
  logic [2:0] y_negative;
  /* verilator lint_on UNUSEDSIGNAL */

  assign x_padded = {1'b0, x, 1'b0};
  assign y_padded = {1'b0, y, 1'b0};

  for (genvar digit = 0; digit < 3; digit++) begin : g_digit
    zru_booth_row u_x_row (
      .multiplicand (dzdx),
      .triplet      (x_padded[2*digit +: 3]),
      .row          (x_rows[digit]),
      .negative     (x_negative[digit])
    );

    zru_booth_row u_y_row (
      .multiplicand (dzdy),
      .triplet      (y_padded[2*digit +: 3]),
      .row          (y_rows[digit]),
      .negative     (y_negative[digit])
    );
  end

  logic [39:0] row_x0;
  logic [39:0] row_x1;
  logic [39:0] row_x2;
  logic [39:0] row_y0;
  logic [39:0] row_y1;
  logic [39:0] row_y2;
  logic [39:0] row_z0;

  // place the +1 of each negative digit in the free low bits of the next row
  assign row_x0 = {7'b0, x_rows[0]};
  assign row_x1 = {5'b0, x_rows[1], 1'b0, x_negative[0]};
  assign row_x2 = {3'b0, x_rows[2], 1'b0, x_negative[1], 2'b0};
  assign row_y0 = {7'b0, y_rows[0]};
  assign row_y1 = {5'b0, y_rows[1], 1'b0, y_negative[0]};
  assign row_y2 = {3'b0, y_rows[2], 1'b0, y_negative[1], 2'b0};
  assign row_z0 = {8'b0, z0};

  // compress eight rows to four
  logic [39:0] x_sum;
  logic [39:0] x_carry;
  logic [39:0] y_sum;
  logic [39:0] y_carry;

  zru_compressor_row #(.WIDTH(40)) u_x_level (
    .in0   (row_x0),
    .in1   (row_x1),
    .in2   (row_x2),
    .in3   (row_y0),
    .sum   (x_sum),
    .carry (x_carry)
  );

  zru_compressor_row #(.WIDTH(40)) u_y_level (
    .in0   (row_y1),
    .in1   (row_y2),
    .in2   (row_z0),
    .in3   (CONSTANT_ROW),
    .sum   (y_sum),
    .carry (y_carry)
  );

  // compress four rows to two
  zru_compressor_row #(.WIDTH(40)) u_final_level (
    .in0   (x_sum),
    .in1   (x_carry),
    .in2   (y_sum),
    .in3   (y_carry),
    .sum   (sum),
    .carry (carry)
  );

endmodule
