// Reuse check operand hold
module zru_operand_check (
  input logic        clk,
  input logic        rst_n,
  input logic        compare,
  input logic [1:0]  check_store,
  input logic [3:0]  check_slot,
  input logic [95:0] slot_plane,
  input logic [95:0] record_plane
);

  localparam int REPORT_LIMIT = 3;

  // The compare samples its operands two cycles after they were chosen, so
  // they must not change in the cycle before it
  logic [197:0] operands;
  logic [197:0] last;

  assign operands = {check_store, check_slot, slot_plane, record_plane};

  int compares = 0;
  int failures = 0;
  string scope = $sformatf("%m");

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && compare === 1'b1) begin
      compares <= compares + 1;
      if (operands !== last) begin
        failures <= failures + 1;
        if (failures < REPORT_LIMIT) begin
          $error("operand check %s: operands changed in the cycle before the compare", scope);
        end
      end
    end
    last <= operands;
  end

  final begin
    $display("ASSERT operand %s compares %0d failed %0d", scope, compares, failures);
  end

endmodule
