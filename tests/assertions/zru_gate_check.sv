// Tile core gate check
module zru_gate_check (
  input logic clk,
  input logic rst_n,
  input logic rec_valid,
  input logic rec_eot,
  input logic rec_credit,
  input logic ram_ren,
  input logic ram_wen,
  input logic dr_valid,
  input logic dr_last,
  input logic dr_credit,
  input logic core_enable
);

  localparam int CLOSE_CYCLES = 4;
  localparam int REPORT_LIMIT = 3;

  // An unknown port counts as activity, so the rule waits for known values.
  logic activity;

  assign activity = (rst_n !== 1'b1) | (rec_valid !== 1'b0) | (rec_credit !== 1'b0) | (ram_ren !== 1'b0)
                    | (ram_wen !== 1'b0) | (dr_valid !== 1'b0);

  // count records, drain words and blocks that are away from home
  int records_held = 0;
  int words_out = 0;
  int blocks_owed = 0;
  int since = 0;
  logic enable_before = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      records_held <= 0;
      words_out <= 0;
      blocks_owed <= 0;
    end else begin
      records_held <= records_held + int'(rec_valid === 1'b1) - int'(rec_credit === 1'b1);
      words_out <= words_out + int'(dr_valid === 1'b1) - int'(dr_credit === 1'b1);
      blocks_owed <= blocks_owed + int'(rec_valid === 1'b1 && rec_eot === 1'b1)
                     - int'(dr_valid === 1'b1 && dr_last === 1'b1);
    end
    since <= activity ? 1 : since + 1;
    enable_before <= core_enable;
  end

  // A block that has ended but not yet sent its last word keeps the tile
  // busy, because the core runs from the credit of its record until the
  // block's first word reaches dr_valid about eight cycles later. Those
  // quiet cycles are counted apart.
  logic home;
  logic quiet;

  assign home = (records_held == 0) && (words_out == 0);
  assign quiet = !activity && (since >= CLOSE_CYCLES);

  // check the gate on every quiet cycle with every credit home
  int checked = 0;
  int drain_start_cycles = 0;
  int drain_start_largest = -1;
  int failures = 0;

  always_ff @(posedge clk) begin
    if (home && quiet && blocks_owed == 0) begin
      checked <= checked + 1;
    end
    if (home && quiet && blocks_owed != 0 && core_enable === 1'b1) begin
      drain_start_cycles <= drain_start_cycles + 1;
      if (since > drain_start_largest) begin
        drain_start_largest <= since;
      end
    end
  end

  a_gate_closed: assert property (@(posedge clk) (home && quiet && blocks_owed == 0) |-> (core_enable === 1'b0))
  else begin
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("gate check %m: core_enable %b %0d cycles after the last port activity with every credit home",
             $sampled(core_enable), $sampled(since));
    end
  end

  // measure the distance from the last activity to each fall of the enable
  int closes = 0;
  int largest = -1;

  always_ff @(posedge clk) begin
    if (enable_before === 1'b1 && core_enable === 1'b0) begin
      closes <= closes + 1;
      if (activity && largest < 0) begin
        largest <= 0;
      end else if (!activity && since > largest) begin
        largest <= since;
      end
    end
  end

  final begin
    $display("ASSERT gate %m checked %0d failed %0d closes %0d largest %0d drain_open %0d drain_largest %0d",
             checked, failures, closes, largest, drain_start_cycles, drain_start_largest);
  end

endmodule
