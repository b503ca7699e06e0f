// Plane slot
module zru_slot (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_z0,
  input  logic [31:0] write_dzdx,
  input  logic [31:0] write_dzdy,
  input  logic [6:0]  write_id,
  input  logic        write_id_valid,
  output logic [31:0] z0,
  output logic [31:0] dzdx,
  output logic [31:0] dzdy,
  output logic [6:0]  id,
  output logic        id_valid
);

  logic slot_clk;

  zru_clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    z0 <= write_z0;
    dzdx <= write_dzdx;
    dzdy <= write_dzdy;
    id <= write_id;
    id_valid <= write_id_valid;
  end

endmodule
