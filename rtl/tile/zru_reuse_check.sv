// Plane-ID reuse check
module zru_reuse_check (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // compare stage
  input  logic                  c_valid,
  input  logic                  c_first,
  input  logic                  c_raw,
  input  logic [1:0]            c_store,
  input  logic [3:0]            id_match,
  input  logic [3:0][3:0][6:0]  live,

  // stored and record planes
  input  logic [3:0][3:0][31:0] slot_z0,
  input  logic [3:0][3:0][31:0] slot_dzdx,
  input  logic [3:0][3:0][31:0] slot_dzdy,
  input  logic [31:0]           record_z0,
  input  logic [31:0]           record_dzdx,
  input  logic [31:0]           record_dzdy,

  output logic                  flag
);

  // slot that the record matches, as the slot update chooses it
  logic [3:0] slot_match;

  for (genvar slot = 0; slot < 4; slot++) begin : g_match
    assign slot_match[slot] = id_match[slot] & |live[c_store][slot];
  end

  // The check's registers run only from a record's first compare until its
  // flag has gone, and in reset.
  logic check;
  logic compare;
  logic mismatch;
  logic check_enable;
  logic check_clk;

  assign check_enable = ~rst_n | (c_valid & c_first) | check | compare | mismatch | flag;

  zru_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  // hold the matched slot until the next record's first compare
  logic [1:0] check_store;
  logic [3:0] check_slot;

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= c_valid & c_first & ~c_raw & |slot_match;
    end
  end

  always_ff @(posedge check_clk) begin
    if (c_valid && c_first) begin
      check_store <= c_store;
      check_slot <= slot_match;
    end
  end

  // The record plane, the matched slot and its select stay put until the
  // next record's slot choice, at least 16 cycles later, so the compare takes
  // two cycles, a multicycle path in the constraints.
  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= check;
    end
  end

  logic [95:0] slot_plane;
  logic [95:0] record_plane;

  always_comb begin
    slot_plane = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (check_slot[slot]) begin
        slot_plane = slot_plane | {slot_dzdy[check_store][slot], slot_dzdx[check_store][slot], slot_z0[check_store][slot]};
      end
    end
  end

  assign record_plane = {record_dzdy, record_dzdx, record_z0};

  // compare every coefficient bit, and register the flag at the tile's edge
  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
      flag <= 1'b0;
    end else begin
      mismatch <= compare & (slot_plane != record_plane);
      flag <= mismatch;
    end
  end

endmodule
