// Step sequencer and block state
module zru_sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // queue head
  input  logic                  head_valid,
  input  logic [3:0]            head_block,
  input  logic [6:0]            head_id,
  input  logic [63:0]           head_mask,
  input  logic                  head_eot,
  input  logic [2:0]            head_func,
  output logic                  head_pop,

  // slot tables, indexed by {block select, bank}
  input  logic [3:0][3:0][6:0]  slot_id,
  input  logic [3:0][3:0]       slot_id_valid,
  input  logic [3:0][3:0][6:0]  live,

  // compare stage
  input  logic                  c_valid,
  input  logic                  c_first,
  input  logic                  c_last,
  input  logic                  c_eot,
  input  logic                  c_select,
  input  logic                  c_bank,
  input  logic                  c_raw,
  input  logic                  c_flag,
  input  logic                  c_fifth,
  input  logic [1:0]            c_record_slot,
  input  logic                  c_won_before,
  input  logic                  c_won,

  // drain
  input  logic                  release_valid,
  input  logic [1:0]            release_store,

  // issued step
  output logic                  issue_valid,
  output logic [3:0]            issue_block,
  output logic                  issue_bank,
  output logic [5:0]            issue_base,
  output logic                  issue_first,
  output logic                  issue_last,
  output logic                  issue_eot,
  output logic                  issue_raw,
  output logic                  issue_flag,
  output logic [2:0]            issue_func,
  output logic [LANES-1:0]      issue_lane_enable,
  output logic [LANES-1:0]      issue_lane_cover,

  // setup of a fresh store
  output logic                  init_valid,
  output logic [1:0]            init_store
);

  // record in progress
  logic       started;
  logic       record_bank;
  logic       record_raw;
  logic       record_flag;
  logic [2:0] record_func;

  // the low bits are unused with four lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] record_base;
  /* verilator lint_on UNUSEDSIGNAL */

  // block state, indexed by block select
  logic [1:0]      bank_select;
  logic [1:0]      fresh;
  logic [1:0]      hold;
  logic [1:0]      ahead_valid;
  logic [1:0][1:0] ahead_slot;
  logic [1:0][2:0] block_func;

  // store state, indexed by {block select, bank}
  logic [3:0] raw;
  logic [3:0] busy;

  logic       head_select;
  logic       start_bank;
  logic [1:0] start_store;
  logic [1:0] c_store;

  assign head_select = head_block[3];
  assign start_bank = bank_select[head_select];
  assign start_store = {head_select, start_bank};
  assign c_store = {c_select, c_bank};

  // Release a block held by a flagged record at that record's last compare.
  // A fifth plane that has already won makes the block raw whatever the last
  // step does, so the next record can start in the same cycle.
  logic       flagged_last;
  logic [1:0] release_ready;
  logic       forward_raw;

  assign flagged_last = c_valid & c_last & c_flag;

  for (genvar block_index = 0; block_index < 2; block_index++) begin : g_release
    assign release_ready[block_index] = flagged_last & (c_select == block_index) & (~c_fifth | c_won_before);
  end

  assign forward_raw = release_ready[head_select] & c_fifth & (c_bank == start_bank);

  // fifth-plane flag from the current table
  logic [3:0] slot_used;
  logic [3:0] slot_free;
  logic [3:0] id_live_match;
  logic       start_raw;
  logic       start_flag;

  for (genvar slot = 0; slot < 4; slot++) begin : g_flag
    assign slot_used[slot] = |live[start_store][slot];
    assign id_live_match[slot] = slot_used[slot] & slot_id_valid[start_store][slot] & (slot_id[start_store][slot] == head_id);
    // the slot of the record ahead may still gain samples, so it is not counted as free
    assign slot_free[slot] = ~slot_used[slot] & ~(ahead_valid[head_select] & (ahead_slot[head_select] == slot));
  end

  assign start_raw = ~fresh[head_select] & (raw[start_store] | forward_raw);
  assign start_flag = ~fresh[head_select] & ~start_raw & ~|id_live_match & ~|slot_free;

  // issue condition
  logic start_ready;

  assign start_ready = ~busy[start_store] & (~hold[head_select] | release_ready[head_select]);
  assign issue_valid = head_valid & (started | start_ready);

  // step schedule
  localparam int WORD_FIRST_STEP = (LANES < 4) ? LANES : 4;
  localparam int WORD_SECOND_STEP = (LANES < 4) ? 4 - LANES : 4;

  logic       word_schedule;
  logic [6:0] next_base;
  logic [2:0] advance;

  assign issue_first = ~started;
  assign issue_block = head_block;
  assign issue_bank = started ? record_bank : start_bank;

  // With four lanes every step starts on a RAM word.
  if (LANES == 4) begin : g_word_aligned
    assign issue_base = started ? {record_base[5:2], 2'b00} : 6'd0;
  end else begin : g_unaligned
    assign issue_base = started ? record_base : 6'd0;
  end

  assign issue_eot = head_eot;
  assign issue_raw = started ? record_raw : start_raw;
  assign issue_flag = started ? record_flag : start_flag;
  assign issue_func = started ? record_func : (fresh[head_select] ? head_func : block_func[head_select]);
  assign word_schedule = issue_raw | issue_flag;

  // Raw blocks and fifth planes step one RAM word at a time, and with fewer
  // than four lanes a word takes two steps.
  always_comb begin
    if (!word_schedule) begin
      advance = 3'(LANES);
    end else if (issue_base[1:0] == 2'd0) begin
      advance = 3'(WORD_FIRST_STEP);
    end else begin
      advance = 3'(WORD_SECOND_STEP);
    end
  end

  assign next_base = {1'b0, issue_base} + {4'b0, advance};
  assign issue_last = next_base[6];

  // lane coverage
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0] position;
    logic       word_present;
    logic       present;
    logic       covered;

    assign position = {1'b0, issue_base} + 7'(lane);
    assign word_present = ({1'b0, issue_base[1:0]} + 3'(lane)) < 3'd4;
    assign present = word_schedule ? word_present : ~position[6];
    assign covered = head_mask[position[5:0]];
    assign issue_lane_cover[lane] = issue_valid & present & covered;
    assign issue_lane_enable[lane] = issue_valid & present & (covered | issue_flag);
  end

  // record progress
  assign head_pop = issue_valid & issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (issue_valid) begin
      started <= ~issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      record_base <= next_base[5:0];
    end
    if (issue_valid && issue_first) begin
      record_bank <= issue_bank;
      record_raw <= issue_raw;
      record_flag <= issue_flag;
      record_func <= issue_func;
    end
  end

  // set up a store at the first record after reset or a bank change
  assign init_valid = issue_valid & issue_first & fresh[head_select];
  assign init_store = start_store;

  // per-block state
  for (genvar block_index = 0; block_index < 2; block_index++) begin : g_block
    logic head_here;
    logic c_here;

    assign head_here = issue_valid & (head_select == block_index);
    assign c_here = c_valid & (c_select == block_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_select[block_index] <= 1'b0;
        fresh[block_index] <= 1'b1;
        hold[block_index] <= 1'b0;
        ahead_valid[block_index] <= 1'b0;
      end else begin
        if (head_here && issue_first && fresh[block_index]) begin
          fresh[block_index] <= 1'b0;
        end
        // hand the bank to the drain once the end-of-tile record has issued
        if (head_here && issue_last && head_eot) begin
          bank_select[block_index] <= ~bank_select[block_index];
          fresh[block_index] <= 1'b1;
        end
        if (c_here && c_last && c_flag) begin
          hold[block_index] <= 1'b0;
        end
        if (head_here && issue_first && start_flag) begin
          hold[block_index] <= 1'b1;
        end
        if (c_here && c_last) begin
          ahead_valid[block_index] <= 1'b0;
        end
        if (c_here && c_first && !c_raw && !c_fifth) begin
          ahead_valid[block_index] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (c_here && c_first) begin
        ahead_slot[block_index] <= c_record_slot;
      end
      if (head_here && issue_first && fresh[block_index]) begin
        block_func[block_index] <= head_func;
      end
    end
  end

  // per-store state
  for (genvar store = 0; store < 4; store++) begin : g_store
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        raw[store] <= 1'b0;
        busy[store] <= 1'b0;
      end else begin
        if (init_valid && init_store == store) begin
          raw[store] <= 1'b0;
        end
        if (c_valid && c_last && c_fifth && c_won && c_store == store) begin
          raw[store] <= 1'b1;
        end
        if (release_valid && release_store == store) begin
          busy[store] <= 1'b0;
        end
        if (c_valid && c_last && c_eot && c_store == store) begin
          busy[store] <= 1'b1;
        end
      end
    end
  end

endmodule
