// Broadcast feeder check
module zru_feeder_check #(
  parameter int COLUMN = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic [3:0] in_block,
  input logic       north_valid,
  input logic       south_valid,
  input logic       east_valid
);

  localparam int REPORT_LIMIT = 3;

  logic [1:0] column;
  logic [2:0] tile;

  assign column = in_block[1:0];
  assign tile = in_block[2:0];

  // count the records that reach this stage
  int records = 0;
  int failures = 0;
  string scope = $sformatf("%m");

  logic [3:0] previous_block;

  always_ff @(posedge clk) begin
    if (in_valid === 1'b1) begin
      records <= records + 1;
    end
    previous_block <= in_block;
  end

  task automatic report(string rule, logic [3:0] block);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("feeder check %s: %s, block %0d at column %0d", scope, rule, block, COLUMN);
    end
  endtask

  // load only records of this column or later ones
  a_column: assert property (@(posedge clk) in_valid |-> (column >= 2'(COLUMN)))
  else report("record of an earlier column loaded", $sampled(in_block));

  // pass east exactly the records of later columns
  a_east: assert property (@(posedge clk) (rst_n === 1'b1) |=>
                           (east_valid === $past(in_valid === 1'b1 && column > 2'(COLUMN))))
  else report("east_valid does not follow the record's column", $sampled(previous_block));

  // mark exactly the owning tile
  a_north: assert property (@(posedge clk) (rst_n === 1'b1) |=>
                            (north_valid === $past(in_valid === 1'b1 && tile == 3'(COLUMN))))
  else report("north_valid does not follow the owning tile", $sampled(previous_block));

  a_south: assert property (@(posedge clk) (rst_n === 1'b1) |=>
                            (south_valid === $past(in_valid === 1'b1 && tile == 3'(COLUMN + 4))))
  else report("south_valid does not follow the owning tile", $sampled(previous_block));

  final begin
    $display("ASSERT feeder %m records %0d failed %0d", records, failures);
  end

endmodule
