// Radix-4 Booth partial product
module zru_booth_row (
  input  logic [31:0] multiplicand,
  input  logic [2:0]  triplet,
  output logic [32:0] row,
  output logic        negative
);

  logic one;
  logic two;
  logic [32:0] extended;
  logic [32:0] selected;
  logic [32:0] product;

  // recode the multiplier bits
  assign negative = triplet[2] & ~(triplet[1] & triplet[0]);
  assign one = triplet[1] ^ triplet[0];
  assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);

  // select 0, Y or 2Y and take the ones' complement for negative digits
  assign extended = {multiplicand[31], multiplicand};
  assign selected = ({33{one}} & extended) | ({33{two}} & {extended[31:0], 1'b0});
  assign product = selected ^ {33{negative}};

  // Invert the sign bit instead of extending it. The constant row of the
  // evaluator carries the matching -2^32 for every row.
  assign row = {~product[32], product[31:0]};

endmodule
