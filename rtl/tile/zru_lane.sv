// Sample lane
module zru_lane (
  input  logic        clk,
  input  logic        scan_en,

  // read stage
  input  logic        read_enable,
  input  logic        stored_load,
  input  logic [31:0] stored_z0,
  input  logic [31:0] stored_dzdx,
  input  logic [31:0] stored_dzdy,
  input  logic [1:0]  stored_slot,
  input  logic [4:0]  x,
  input  logic [4:0]  y,

  // first evaluation stage
  input  logic        first_enable,
  input  logic [31:0] record_z0,
  input  logic [31:0] record_dzdx,
  input  logic [31:0] record_dzdy,

  // second evaluation stage
  input  logic        second_enable,

  // compare stage
  input  logic [2:0]  func,
  input  logic        covered,
  input  logic        raw,
  input  logic [15:0] raw_depth,
  output logic        win,
  output logic [15:0] result_depth,
  output logic [3:0]  previous_slot
);

  // gate each stage on the registered coverage of its step
  logic read_clk;
  logic first_clk;
  logic second_clk;

  zru_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  zru_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  zru_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // evaluator inputs
  logic [4:0]  x_e1;
  logic [4:0]  y_e1;
  logic [1:0]  slot_e1;
  logic [31:0] stored_z0_e1;
  logic [31:0] stored_dzdx_e1;
  logic [31:0] stored_dzdy_e1;

  always_ff @(posedge read_clk) begin
    x_e1 <= x;
    y_e1 <= y;
    slot_e1 <= stored_slot;
  end

  // Raw blocks take the stored depth from the RAM, so the stored plane is
  // held to keep its evaluator still.
  always_ff @(posedge read_clk) begin
    if (stored_load) begin
      stored_z0_e1 <= stored_z0;
      stored_dzdx_e1 <= stored_dzdx;
      stored_dzdy_e1 <= stored_dzdy;
    end
  end

  // partial products and compression
  logic [39:0] record_sum;
  logic [39:0] stored_sum;

  // the carry rows have a zero LSB, which is not registered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] record_carry;
  logic [39:0] stored_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  zru_plane_rows u_record_rows (
    .z0    (record_z0),
    .dzdx  (record_dzdx),
    .dzdy  (record_dzdy),
    .x     (x_e1),
    .y     (y_e1),
    .sum   (record_sum),
    .carry (record_carry)
  );

  zru_plane_rows u_stored_rows (
    .z0    (stored_z0_e1),
    .dzdx  (stored_dzdx_e1),
    .dzdy  (stored_dzdy_e1),
    .x     (x_e1),
    .y     (y_e1),
    .sum   (stored_sum),
    .carry (stored_carry)
  );

  // register the two rows of each plane
  logic [39:0] record_sum_e2;
  logic [39:1] record_carry_e2;
  logic [39:0] stored_sum_e2;
  logic [39:1] stored_carry_e2;
  logic [1:0]  slot_e2;

  always_ff @(posedge first_clk) begin
    record_sum_e2 <= record_sum;
    record_carry_e2 <= record_carry[39:1];
    stored_sum_e2 <= stored_sum;
    stored_carry_e2 <= stored_carry[39:1];
    slot_e2 <= slot_e1;
  end

  // final add and clamp
  logic [15:0] record_depth;
  logic [15:0] stored_depth;

  zru_depth_resolve u_record_resolve (
    .sum   (record_sum_e2),
    .carry ({record_carry_e2, 1'b0}),
    .depth (record_depth)
  );

  zru_depth_resolve u_stored_resolve (
    .sum   (stored_sum_e2),
    .carry ({stored_carry_e2, 1'b0}),
    .depth (stored_depth)
  );

  logic [15:0] record_depth_c;
  logic [15:0] stored_depth_c;

  always_ff @(posedge second_clk) begin
    record_depth_c <= record_depth;
    stored_depth_c <= stored_depth;
    previous_slot <= 4'b0001 << slot_e2;
  end

  // compare
  logic [15:0] old_depth;
  logic less;
  logic equal;
  logic greater;

  assign old_depth = raw ? raw_depth : stored_depth_c;
  assign less = record_depth_c < old_depth;
  assign equal = record_depth_c == old_depth;
  assign greater = ~less & ~equal;

  assign win = covered & ((less & func[0]) | (equal & func[1]) | (greater & func[2]));
  assign result_depth = win ? record_depth_c : old_depth;

endmodule
