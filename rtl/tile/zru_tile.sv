// Depth-resolve tile
module zru_tile #(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           rec_valid,
  input  logic [3:0]                     rec_block,
  input  logic [6:0]                     rec_id,
  input  logic [63:0]                    rec_mask,
  input  logic                           rec_eot,
  input  logic [2:0]                     rec_func,
  input  logic [15:0]                    rec_clear,
  input  logic [31:0]                    rec_z0,
  input  logic [31:0]                    rec_dzdx,
  input  logic [31:0]                    rec_dzdy,
  output logic                           rec_credit,

  output logic                           ram_ren,
  output logic [5:0]                     ram_raddr,
  input  logic [63:0]                    ram_rdata,
  output logic                           ram_wen,
  output logic [5:0]                     ram_waddr,
  output logic [63:0]                    ram_wdata,
  output logic [3:0]                     ram_wmask,

  output logic                           dr_valid,
  output logic [63:0]                    dr_data,
  output logic [3:0]                     dr_block,
  output logic                           dr_raw,
  output logic                           dr_last,
  input  logic                           dr_credit,

  output logic                           reuse_flag,

  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [zru_pkg::TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [zru_pkg::TILE_CHAINS-1:0] scan_out
);

  if (LANES < 3 || LANES > 5) begin : g_lanes_check
    $error("zru_tile supports 3 to 5 lanes");
  end

  // Scan chains are stitched in layout, so scan_in is left open here.
  assign scan_out = '0;

  // input registers
  logic        reset_n;
  logic        record_valid;
  logic [3:0]  record_block;
  logic [6:0]  record_id;
  logic [63:0] record_mask;
  logic        record_eot;
  logic [2:0]  record_func;
  logic [15:0] record_clear;
  logic [31:0] record_z0;
  logic [31:0] record_dzdx;
  logic [31:0] record_dzdy;
  logic [63:0] read_data;
  logic        credit_return;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      record_valid <= rec_valid;
      credit_return <= dr_credit;
    end
  end

  // The edge registers stay on the free clock, each behind a gate that its
  // own valid opens, so a waking record is never missed.
  logic record_edge_clk;
  logic read_return;
  logic read_edge_clk;

  zru_clock_gate u_record_edge_gate (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (record_edge_clk)
  );

  always_ff @(posedge record_edge_clk) begin
    record_block <= rec_block;
    record_id <= rec_id;
    record_mask <= rec_mask;
    record_eot <= rec_eot;
    record_func <= rec_func;
    record_clear <= rec_clear;
    record_z0 <= rec_z0;
    record_dzdx <= rec_dzdx;
    record_dzdy <= rec_dzdy;
  end

  // read data returns two edges after the read leaves the tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_return <= 1'b0;
    end else begin
      read_return <= ram_ren;
    end
  end

  zru_clock_gate u_read_edge_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (read_edge_clk)
  );

  always_ff @(posedge read_edge_clk) begin
    read_data <= ram_rdata;
  end

  // whole-core clock gate
  logic core_enable;
  logic core_clk;
  logic head_valid;
  logic r_valid;
  logic e1_valid;
  logic e2_valid;
  logic c_valid;
  logic drain_busy;

  assign core_enable = ~reset_n | record_valid | head_valid | r_valid | e1_valid | e2_valid | c_valid | drain_busy;

  zru_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // record queue
  logic        head_pop;
  logic [3:0]  head_block;
  logic [6:0]  head_id;
  logic [63:0] head_mask;
  logic        head_eot;
  logic [2:0]  head_func;
  logic [15:0] head_clear;
  logic [31:0] head_z0;
  logic [31:0] head_dzdx;
  logic [31:0] head_dzdy;

  zru_record_queue u_queue (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (record_valid),
    .push_block (record_block),
    .push_id    (record_id),
    .push_mask  (record_mask),
    .push_eot   (record_eot),
    .push_func  (record_func),
    .push_clear (record_clear),
    .push_z0    (record_z0),
    .push_dzdx  (record_dzdx),
    .push_dzdy  (record_dzdy),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_block (head_block),
    .head_id    (head_id),
    .head_mask  (head_mask),
    .head_eot   (head_eot),
    .head_func  (head_func),
    .head_clear (head_clear),
    .head_z0    (head_z0),
    .head_dzdx  (head_dzdx),
    .head_dzdy  (head_dzdy)
  );

  // slot tables and live counts
  logic [3:0][3:0][31:0] slot_z0;
  logic [3:0][3:0][31:0] slot_dzdx;
  logic [3:0][3:0][31:0] slot_dzdy;
  logic [3:0][3:0][6:0]  slot_id;
  logic [3:0][3:0]       slot_id_valid;
  logic [3:0][3:0][6:0]  live;

  // compare stage results
  logic [1:0] c_record_slot;
  logic       c_fifth;
  logic       c_update;
  logic       c_allocate;
  logic [3:0] c_allocate_slot;
  logic       c_won_before;
  logic       c_won;
  logic [3:0] c_id_match;

  // queue stage
  logic                  issue_valid;
  logic [3:0]            issue_block;
  logic                  issue_bank;
  logic [5:0]            issue_base;
  logic                  issue_first;
  logic                  issue_last;
  logic                  issue_eot;
  logic                  issue_raw;
  logic                  issue_flag;
  logic [2:0]            issue_func;
  logic [LANES-1:0]      issue_lane_enable;
  logic [LANES-1:0]      issue_lane_cover;
  logic                  init_valid;
  logic [1:0]            init_store;
  logic                  release_valid;
  logic [1:0]            release_store;

  logic [3:0]       c_block;
  logic             c_bank;
  logic [5:0]       c_base;
  logic             c_first;
  logic             c_last;
  logic             c_eot;
  logic             c_raw;
  logic             c_flag;
  logic [2:0]       c_func;
  logic [LANES-1:0] c_lane_enable;
  logic [LANES-1:0] c_lane_cover;

  zru_sequencer #(.LANES(LANES)) u_sequencer (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .head_valid        (head_valid),
    .head_block        (head_block),
    .head_id           (head_id),
    .head_mask         (head_mask),
    .head_eot          (head_eot),
    .head_func         (head_func),
    .head_pop          (head_pop),
    .slot_id           (slot_id),
    .slot_id_valid     (slot_id_valid),
    .live              (live),
    .c_valid           (c_valid),
    .c_first           (c_first),
    .c_last            (c_last),
    .c_eot             (c_eot),
    .c_select          (c_block[3]),
    .c_bank            (c_bank),
    .c_raw             (c_raw),
    .c_flag            (c_flag),
    .c_fifth           (c_fifth),
    .c_record_slot     (c_record_slot),
    .c_won_before      (c_won_before),
    .c_won             (c_won),
    .release_valid     (release_valid),
    .release_store     (release_store),
    .issue_valid       (issue_valid),
    .issue_block       (issue_block),
    .issue_bank        (issue_bank),
    .issue_base        (issue_base),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_eot         (issue_eot),
    .issue_raw         (issue_raw),
    .issue_flag        (issue_flag),
    .issue_func        (issue_func),
    .issue_lane_enable (issue_lane_enable),
    .issue_lane_cover  (issue_lane_cover),
    .init_valid        (init_valid),
    .init_store        (init_store)
  );

  // read stage, gated on steps with no covered sample
  logic read_enable;
  logic read_clk;

  assign read_enable = |issue_lane_enable;

  zru_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  logic [3:0]       r_block;
  logic             r_bank;
  logic [5:0]       r_base;
  logic             r_first;
  logic             r_last;
  logic             r_eot;
  logic             r_raw;
  logic             r_flag;
  logic [2:0]       r_func;
  logic [LANES-1:0] r_lane_enable;
  logic [LANES-1:0] r_lane_cover;

  zru_step_register #(.LANES(LANES)) u_read_step (
    .clk             (core_clk),
    .data_clk        (read_clk),
    .rst_n           (reset_n),
    .data_load       (1'b1),
    .in_valid        (issue_valid),
    .in_block        (issue_block),
    .in_bank         (issue_bank),
    .in_base         (issue_base),
    .in_first        (issue_first),
    .in_last         (issue_last),
    .in_eot          (issue_eot),
    .in_raw          (issue_raw),
    .in_flag         (issue_flag),
    .in_func         (issue_func),
    .in_lane_enable  (issue_lane_enable),
    .in_lane_cover   (issue_lane_cover),
    .out_valid       (r_valid),
    .out_block       (r_block),
    .out_bank        (r_bank),
    .out_base        (r_base),
    .out_first       (r_first),
    .out_last        (r_last),
    .out_eot         (r_eot),
    .out_raw         (r_raw),
    .out_flag        (r_flag),
    .out_func        (r_func),
    .out_lane_enable (r_lane_enable),
    .out_lane_cover  (r_lane_cover)
  );

  // read the indices and stored planes of the step's samples
  logic [1:0]             r_store;
  logic [LANES-1:0][1:0]  r_slot;
  logic [LANES-1:0][31:0] r_stored_z0;
  logic [LANES-1:0][31:0] r_stored_dzdx;
  logic [LANES-1:0][31:0] r_stored_dzdy;
  logic [LANES-1:0][4:0]  r_x;
  logic [LANES-1:0][4:0]  r_y;

  assign r_store = {r_block[3], r_bank};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    logic [5:0] position;

    assign position = r_base + 6'(lane);
    assign r_x[lane] = {r_block[1:0], position[2:0]};
    assign r_y[lane] = {r_block[3:2], position[5:3]};
  end

  // raw blocks read their RAM word, the drain takes the other cycles
  logic       pipe_read;
  logic [5:0] pipe_read_address;

  assign pipe_read = r_valid & r_raw & |r_lane_cover;
  assign pipe_read_address = {r_bank, r_block[3], r_base[5:2]};

  // record plane, loaded once a record
  logic        record_load;
  logic        record_clk;
  logic [31:0] e1_record_z0;
  logic [31:0] e1_record_dzdx;
  logic [31:0] e1_record_dzdy;

  assign record_load = r_valid & r_first;

  zru_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // The queue head is still the record of a first step at the read stage,
  // because every record takes more than one step.
  always_ff @(posedge record_clk) begin
    e1_record_z0 <= head_z0;
    e1_record_dzdx <= head_dzdx;
    e1_record_dzdy <= head_dzdy;
  end

  // evaluation and compare stages
  logic [3:0]       e1_block;
  logic             e1_bank;
  logic [5:0]       e1_base;
  logic             e1_first;
  logic             e1_last;
  logic             e1_eot;
  logic             e1_raw;
  logic             e1_flag;
  logic [2:0]       e1_func;
  logic [LANES-1:0] e1_lane_enable;
  logic [LANES-1:0] e1_lane_cover;

  logic [3:0]       e2_block;
  logic             e2_bank;
  logic [5:0]       e2_base;
  logic             e2_first;
  logic             e2_last;
  logic             e2_eot;
  logic             e2_raw;
  logic             e2_flag;
  logic [2:0]       e2_func;
  logic [LANES-1:0] e2_lane_enable;
  logic [LANES-1:0] e2_lane_cover;

  zru_step_register #(.LANES(LANES)) u_first_step (
    .clk             (core_clk),
    .data_clk        (core_clk),
    .rst_n           (reset_n),
    .data_load       (|r_lane_enable),
    .in_valid        (r_valid),
    .in_block        (r_block),
    .in_bank         (r_bank),
    .in_base         (r_base),
    .in_first        (r_first),
    .in_last         (r_last),
    .in_eot          (r_eot),
    .in_raw          (r_raw),
    .in_flag         (r_flag),
    .in_func         (r_func),
    .in_lane_enable  (r_lane_enable),
    .in_lane_cover   (r_lane_cover),
    .out_valid       (e1_valid),
    .out_block       (e1_block),
    .out_bank        (e1_bank),
    .out_base        (e1_base),
    .out_first       (e1_first),
    .out_last        (e1_last),
    .out_eot         (e1_eot),
    .out_raw         (e1_raw),
    .out_flag        (e1_flag),
    .out_func        (e1_func),
    .out_lane_enable (e1_lane_enable),
    .out_lane_cover  (e1_lane_cover)
  );

  zru_step_register #(.LANES(LANES)) u_second_step (
    .clk             (core_clk),
    .data_clk        (core_clk),
    .rst_n           (reset_n),
    .data_load       (|e1_lane_enable),
    .in_valid        (e1_valid),
    .in_block        (e1_block),
    .in_bank         (e1_bank),
    .in_base         (e1_base),
    .in_first        (e1_first),
    .in_last         (e1_last),
    .in_eot          (e1_eot),
    .in_raw          (e1_raw),
    .in_flag         (e1_flag),
    .in_func         (e1_func),
    .in_lane_enable  (e1_lane_enable),
    .in_lane_cover   (e1_lane_cover),
    .out_valid       (e2_valid),
    .out_block       (e2_block),
    .out_bank        (e2_bank),
    .out_base        (e2_base),
    .out_first       (e2_first),
    .out_last        (e2_last),
    .out_eot         (e2_eot),
    .out_raw         (e2_raw),
    .out_flag        (e2_flag),
    .out_func        (e2_func),
    .out_lane_enable (e2_lane_enable),
    .out_lane_cover  (e2_lane_cover)
  );

  zru_step_register #(.LANES(LANES)) u_compare_step (
    .clk             (core_clk),
    .data_clk        (core_clk),
    .rst_n           (reset_n),
    .data_load       (|e2_lane_enable),
    .in_valid        (e2_valid),
    .in_block        (e2_block),
    .in_bank         (e2_bank),
    .in_base         (e2_base),
    .in_first        (e2_first),
    .in_last         (e2_last),
    .in_eot          (e2_eot),
    .in_raw          (e2_raw),
    .in_flag         (e2_flag),
    .in_func         (e2_func),
    .in_lane_enable  (e2_lane_enable),
    .in_lane_cover   (e2_lane_cover),
    .out_valid       (c_valid),
    .out_block       (c_block),
    .out_bank        (c_bank),
    .out_base        (c_base),
    .out_first       (c_first),
    .out_last        (c_last),
    .out_eot         (c_eot),
    .out_raw         (c_raw),
    .out_flag        (c_flag),
    .out_func        (c_func),
    .out_lane_enable (c_lane_enable),
    .out_lane_cover  (c_lane_cover)
  );

  // lanes
  logic [LANES-1:0]       c_win;
  logic [LANES-1:0][15:0] c_result;
  logic [LANES-1:0][3:0]  c_previous_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  word_position;
    logic [15:0] raw_depth;

    // RAM sample that the lane compares in a raw block
    assign word_position = c_base[1:0] + 2'(lane);
    assign raw_depth = read_data[16*word_position +: 16];

    zru_lane u_lane (
      .clk           (core_clk),
      .scan_en       (scan_en),
      .read_enable   (r_lane_enable[lane]),
      .stored_load   (~r_raw),
      .stored_z0     (r_stored_z0[lane]),
      .stored_dzdx   (r_stored_dzdx[lane]),
      .stored_dzdy   (r_stored_dzdy[lane]),
      .stored_slot   (r_slot[lane]),
      .x             (r_x[lane]),
      .y             (r_y[lane]),
      .first_enable  (e1_lane_enable[lane]),
      .record_z0     (e1_record_z0),
      .record_dzdx   (e1_record_dzdx),
      .record_dzdy   (e1_record_dzdy),
      .second_enable (e2_lane_enable[lane]),
      .func          (c_func),
      .covered       (c_lane_cover[lane]),
      .raw           (c_raw),
      .raw_depth     (raw_depth),
      .win           (c_win[lane]),
      .result_depth  (c_result[lane]),
      .previous_slot (c_previous_slot[lane])
    );
  end

  // slot choice, live counts and allocation
  logic [1:0] c_store;

  assign c_store = {c_block[3], c_bank};

  zru_slot_update #(.LANES(LANES)) u_slot_update (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .init_valid     (init_valid),
    .init_store     (init_store),
    .e2_valid       (e2_valid),
    .e2_first       (e2_first),
    .e2_store       ({e2_block[3], e2_bank}),
    .record_id      (head_id),
    .slot_id        (slot_id),
    .slot_id_valid  (slot_id_valid),
    .c_valid        (c_valid),
    .c_first        (c_first),
    .c_store        (c_store),
    .c_raw          (c_raw),
    .c_flag         (c_flag),
    .win            (c_win),
    .previous_slot  (c_previous_slot),
    .record_slot    (c_record_slot),
    .fifth          (c_fifth),
    .update         (c_update),
    .allocate_valid (c_allocate),
    .allocate_slot  (c_allocate_slot),
    .won_before     (c_won_before),
    .won            (c_won),
    .id_match       (c_id_match),
    .live           (live)
  );

  zru_slot_store #(.LANES(LANES)) u_slot_store (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .init_valid     (init_valid),
    .init_store     (init_store),
    .init_clear     (head_clear),
    .allocate_valid (c_allocate),
    .allocate_store (c_store),
    .allocate_slot  (c_allocate_slot),
    .record_z0      (head_z0),
    .record_dzdx    (head_dzdx),
    .record_dzdy    (head_dzdy),
    .record_id      (head_id),
    .read_store     (r_store),
    .read_slot      (r_slot),
    .read_z0        (r_stored_z0),
    .read_dzdx      (r_stored_dzdx),
    .read_dzdy      (r_stored_dzdy),
    .slot_z0        (slot_z0),
    .slot_dzdx      (slot_dzdx),
    .slot_dzdy      (slot_dzdy),
    .slot_id        (slot_id),
    .slot_id_valid  (slot_id_valid)
  );

  // report a plane ID set up again with other coefficients
  zru_reuse_check u_reuse_check (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .c_valid     (c_valid),
    .c_first     (c_first),
    .c_raw       (c_raw),
    .c_store     (c_store),
    .id_match    (c_id_match),
    .live        (live),
    .slot_z0     (slot_z0),
    .slot_dzdx   (slot_dzdx),
    .slot_dzdy   (slot_dzdy),
    .record_z0   (e1_record_z0),
    .record_dzdx (e1_record_dzdx),
    .record_dzdy (e1_record_dzdy),
    .flag        (reuse_flag)
  );

  logic [1:0]   drain_index_store;
  logic [127:0] drain_index;

  zru_index_store #(.LANES(LANES)) u_index_store (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .init_valid  (init_valid),
    .init_store  (init_store),
    .write_valid (c_update),
    .write_store (c_store),
    .write_base  (c_base),
    .write_win   (c_win),
    .write_slot  (c_record_slot),
    .read_store  (r_store),
    .read_base   (r_base),
    .read_slot   (r_slot),
    .drain_store (drain_index_store),
    .drain_index (drain_index)
  );

  // raw RAM write of a raw block or a fifth plane
  logic        write_word;
  logic        ram_write;
  logic [3:0]  write_mask;
  logic [63:0] write_data;

  assign write_word = c_valid & (c_raw | c_fifth);

  // Each sample of the word takes the lane that the step's base puts there.
  // Constant part selects keep every tool's reading of this loop the same.
  always_comb begin
    write_mask = 4'b0000;
    write_data = '0;
    for (int position = 0; position < 4; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane <= position && c_base[1:0] == 2'(position - lane)) begin
          // a fifth plane writes every sample, a raw block only its wins
          write_mask[position] = c_raw ? c_win[lane] : c_lane_enable[lane];
          write_data[16*position +: 16] = c_result[lane];
        end
      end
    end
  end

  assign ram_write = write_word & |write_mask;

  // hand the bank to the drain after the end-of-tile record
  logic drain_push;
  logic drain_push_raw;

  assign drain_push = c_valid & c_last & c_eot;
  assign drain_push_raw = c_raw | (c_fifth & c_won);

  logic        drain_read;
  logic [5:0]  drain_read_address;
  logic        drain_word_valid;
  logic [63:0] drain_word_data;
  logic [3:0]  drain_word_block;
  logic        drain_word_raw;
  logic        drain_word_last;

  zru_drain u_drain (
    .clk            (clk),
    .core_clk       (core_clk),
    .rst_n          (reset_n),
    .push_valid     (drain_push),
    .push_block     (c_block),
    .push_bank      (c_bank),
    .push_raw       (drain_push_raw),
    .slot_z0        (slot_z0),
    .slot_dzdx      (slot_dzdx),
    .slot_dzdy      (slot_dzdy),
    .live           (live),
    .index_store    (drain_index_store),
    .index_bits     (drain_index),
    .read_port_busy (pipe_read),
    .read_valid     (drain_read),
    .read_address   (drain_read_address),
    .read_data      (read_data),
    .credit_return  (credit_return),
    .word_valid     (drain_word_valid),
    .word_data      (drain_word_data),
    .word_block     (drain_word_block),
    .word_raw       (drain_word_raw),
    .word_last      (drain_word_last),
    .release_valid  (release_valid),
    .release_store  (release_store),
    .busy           (drain_busy)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_credit <= 1'b0;
      ram_ren <= 1'b0;
      ram_raddr <= 6'd0;
      ram_wen <= 1'b0;
      ram_waddr <= 6'd0;
      ram_wmask <= 4'b0000;
      dr_valid <= 1'b0;
      dr_block <= 4'd0;
      dr_raw <= 1'b0;
      dr_last <= 1'b0;
    end else begin
      rec_credit <= head_pop;
      ram_ren <= pipe_read | drain_read;
      if (pipe_read) begin
        ram_raddr <= pipe_read_address;
      end else if (drain_read) begin
        ram_raddr <= drain_read_address;
      end
      ram_wen <= ram_write;
      if (ram_write) begin
        ram_waddr <= {c_bank, c_block[3], c_base[5:2]};
        ram_wmask <= write_mask;
      end
      dr_valid <= drain_word_valid;
      if (drain_word_valid) begin
        dr_block <= drain_word_block;
        dr_raw <= drain_word_raw;
        dr_last <= drain_word_last;
      end
    end
  end

  // output data registers
  logic write_edge_clk;
  logic drain_edge_clk;

  zru_clock_gate u_write_edge_gate (
    .clk         (clk),
    .enable      (ram_write),
    .test_enable (scan_en),
    .gated_clk   (write_edge_clk)
  );

  zru_clock_gate u_drain_edge_gate (
    .clk         (clk),
    .enable      (drain_word_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_edge_clk)
  );

  always_ff @(posedge write_edge_clk) begin
    if (ram_write) begin
      ram_wdata <= write_data;
    end
  end

  always_ff @(posedge drain_edge_clk) begin
    if (drain_word_valid) begin
      dr_data <= drain_word_data;
    end
  end

endmodule
