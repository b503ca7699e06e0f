// Gated register check
module zru_hold_check #(
  parameter int               WIDTH = 1,
  parameter bit               HAS_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             enable,
  input logic [WIDTH-1:0] load,
  input logic [WIDTH-1:0] value
);

  localparam int REPORT_LIMIT = 3;

  // Keep the shadow on the free clock. An unknown enable or reset makes the
  // shadow unknown, which stops the compare until the next known load. Shift
  // does the same, since scan_en opens the gate and the register loads in
  // every shift cycle. A register without reset is then compared again only
  // from its next load after the shift.
  logic [WIDTH-1:0] shadow = 'x;

  always_ff @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      shadow <= 'x;
    end else if (HAS_RESET && rst_n !== 1'b1) begin
      shadow <= (rst_n === 1'b0) ? RESET_VALUE : 'x;
    end else if (enable === 1'b1) begin
      shadow <= load;
    end else if (enable !== 1'b0) begin
      shadow <= 'x;
    end
  end

  // count compares, loads and closed cycles
  int compared = 0;
  int loads = 0;
  int holds = 0;
  int failures = 0;
  string scope = $sformatf("%m");

  always_ff @(posedge clk) begin
    if (scan_en === 1'b0 && !$isunknown(shadow)) begin
      compared <= compared + 1;
    end
    if (enable === 1'b1) begin
      loads <= loads + 1;
    end
    if (enable === 1'b0 && scan_en === 1'b0) begin
      holds <= holds + 1;
    end
  end

  function automatic void report(string rule, logic [WIDTH-1:0] seen, logic [WIDTH-1:0] wanted);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("hold check %s: %s, register %h against %h", scope, rule, seen, wanted);
    end
  endfunction

  a_shadow: assert property (@(posedge clk) (scan_en === 1'b0 && !$isunknown(shadow)) |-> (value === shadow))
  else report("register differs from its shadow", $sampled(value), $sampled(shadow));

  a_hold: assert property (@(posedge clk) (enable === 1'b0 && scan_en === 1'b0) |=> (value === $past(value)))
  else report("register changed after a cycle with its enable low", $sampled(value), $past(value));

  final begin
    $display("ASSERT hold %s width %0d compared %0d loads %0d holds %0d failed %0d", scope, WIDTH, compared, loads,
             holds, failures);
  end

endmodule
