// Slot choice and live counts
module zru_slot_update #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // setup of a fresh store
  input  logic                  init_valid,
  input  logic [1:0]            init_store,

  // second evaluation stage
  input  logic                  e2_valid,
  input  logic                  e2_first,
  input  logic [1:0]            e2_store,
  input  logic [6:0]            record_id,
  input  logic [3:0][3:0][6:0]  slot_id,
  input  logic [3:0][3:0]       slot_id_valid,

  // compare stage
  input  logic                  c_valid,
  input  logic                  c_first,
  input  logic [1:0]            c_store,
  input  logic                  c_raw,
  input  logic                  c_flag,
  input  logic [LANES-1:0]      win,
  input  logic [LANES-1:0][3:0] previous_slot,

  output logic [1:0]            record_slot,
  output logic                  fifth,
  output logic                  update,
  output logic                  allocate_valid,
  output logic [3:0]            allocate_slot,
  output logic                  won_before,
  output logic                  won,
  output logic [3:0]            id_match,

  // live counts, indexed by {block select, bank} and slot
  output logic [3:0][3:0][6:0]  live
);

  // match the record ID one stage ahead, the IDs are settled by then
  always_ff @(posedge clk) begin
    if (e2_valid && e2_first) begin
      for (int slot = 0; slot < 4; slot++) begin
        id_match[slot] <= slot_id_valid[e2_store][slot] & (slot_id[e2_store][slot] == record_id);
      end
    end
  end

  // choose the record's slot at its first compare
  logic [3:0][6:0] current_live;
  logic [3:0]      slot_used;
  logic [3:0]      slot_match;
  logic [3:0]      lowest_free;
  logic            any_match;
  logic            any_free;
  logic [3:0]      chosen_slot;
  logic            chosen_fifth;

  assign current_live = live[c_store];

  for (genvar slot = 0; slot < 4; slot++) begin : g_choose
    assign slot_used[slot] = |current_live[slot];
    assign slot_match[slot] = id_match[slot] & slot_used[slot];
  end

  assign lowest_free[0] = ~slot_used[0];
  assign lowest_free[1] = ~slot_used[1] & slot_used[0];
  assign lowest_free[2] = ~slot_used[2] & &slot_used[1:0];
  assign lowest_free[3] = ~slot_used[3] & &slot_used[2:0];

  assign any_match = |slot_match;
  assign any_free = ~&slot_used;

  // Live slots carry distinct IDs, so at most one bit of slot_match is set.
  assign chosen_slot = any_match ? slot_match : lowest_free;
  assign chosen_fifth = c_flag & ~any_match & ~any_free;

  // hold the choice for the rest of the record
  logic [3:0] record_slot_held;
  logic       fifth_held;
  logic       won_held;

  always_ff @(posedge clk) begin
    if (c_valid && c_first) begin
      record_slot_held <= chosen_slot;
      fifth_held <= chosen_fifth;
    end
    if (c_valid) begin
      won_held <= won;
    end
  end

  logic [3:0] slot_onehot;

  assign slot_onehot = c_first ? chosen_slot : record_slot_held;
  assign fifth = c_first ? chosen_fifth : fifth_held;
  assign record_slot = {slot_onehot[3] | slot_onehot[2], slot_onehot[3] | slot_onehot[1]};

  assign update = c_valid & ~c_raw & ~fifth;
  assign allocate_valid = c_valid & c_first & ~c_raw & ~any_match & any_free;
  assign allocate_slot = lowest_free;

  assign won_before = ~c_first & won_held;
  assign won = won_before | |win;

  // move the live counts by the step's wins
  logic [3:0][6:0] next_live;

  for (genvar slot = 0; slot < 4; slot++) begin : g_count
    logic [2:0] gained;
    logic [2:0] lost;

    always_comb begin
      gained = 3'd0;
      lost = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        gained = gained + {2'b00, win[lane] & ~previous_slot[lane][slot]};
        lost = lost + {2'b00, win[lane] & previous_slot[lane][slot]};
      end
    end

    assign next_live[slot] = slot_onehot[slot] ? current_live[slot] + 7'(gained) : current_live[slot] - 7'(lost);
  end

  // one gate per store, open on its setup or on a step with wins
  for (genvar store = 0; store < 4; store++) begin : g_store
    logic store_init;
    logic store_update;
    logic store_clk;
    logic [3:0][6:0] store_live;

    assign store_init = init_valid & (init_store == 2'(store));
    assign store_update = update & (c_store == 2'(store)) & (|win);

    zru_clock_gate u_live_gate (
      .clk         (clk),
      .enable      (store_init | store_update),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (store_init) begin
        store_live <= {7'd0, 7'd0, 7'd0, 7'd64};
      end else if (store_update) begin
        store_live <= next_live;
      end
    end

    assign live[store] = store_live;
  end

endmodule
