// Block drain
module zru_drain (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,

  // blocks handed over at the end of a screen tile
  input  logic                  push_valid,
  input  logic [3:0]            push_block,
  input  logic                  push_bank,
  input  logic                  push_raw,

  // slot and index stores
  input  logic [3:0][3:0][31:0] slot_z0,
  input  logic [3:0][3:0][31:0] slot_dzdx,
  input  logic [3:0][3:0][31:0] slot_dzdy,
  input  logic [3:0][3:0][6:0]  live,
  output logic [1:0]            index_store,
  input  logic [127:0]          index_bits,

  // raw RAM read port, free when the pipeline does not read
  input  logic                  read_port_busy,
  output logic                  read_valid,
  output logic [5:0]            read_address,
  input  logic [63:0]           read_data,

  // writeback buffer credits
  input  logic                  credit_return,

  output logic                  word_valid,
  output logic [63:0]           word_data,
  output logic [3:0]            word_block,
  output logic                  word_raw,
  output logic                  word_last,

  output logic                  release_valid,
  output logic [1:0]            release_store,
  output logic                  busy
);

  localparam int DEPTH = 4;

  // handover FIFO, one entry for each store at most
  logic [DEPTH-1:0][3:0] entry_block;
  logic [DEPTH-1:0]      entry_bank;
  logic [DEPTH-1:0]      entry_raw;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic                  pop;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push_valid) - 3'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_valid) begin
      entry_block[write_pointer] <= push_block;
      entry_bank[write_pointer] <= push_bank;
      entry_raw[write_pointer] <= push_raw;
    end
  end

  logic [3:0] head_block;
  logic       head_bank;
  logic       head_raw;

  assign head_block = entry_block[read_pointer];
  assign head_bank = entry_bank[read_pointer];
  assign head_raw = entry_raw[read_pointer];

  // Credits count words that the writeback buffer can still take. They run
  // on the free clock so that no return is lost while the core is gated.
  logic [3:0] credits;
  logic       issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(zru_pkg::DRAIN_WORDS);
    end else begin
      credits <= credits - 4'(issue) + 4'(credit_return);
    end
  end

  // Issue one word a cycle, raw words in free RAM read cycles. A cycle is
  // left free after each block so that the corner and assembly stages never
  // hold two blocks and can share one store select.
  logic [3:0] word;
  logic       last;
  logic       gap;

  assign issue = (count != 3'd0) & ~gap & (credits != 4'd0) & (~head_raw | ~read_port_busy);
  assign last = head_raw ? (word == 4'd15) : (word == 4'd8);
  assign pop = issue & last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word <= 4'd0;
      gap <= 1'b0;
    end else begin
      if (issue) begin
        word <= last ? 4'd0 : word + 4'd1;
      end
      gap <= pop;
    end
  end

  assign read_valid = issue & head_raw;
  assign read_address = {head_bank, head_block[3], word};

  // Follow each word for the three cycles that a RAM read takes, so that raw
  // and compressed words leave in issue order.
  logic [3:1]      stage_valid;
  logic [3:1][3:0] stage_block;
  logic [3:1]      stage_bank;
  logic [3:1]      stage_raw;
  logic [3:1][3:0] stage_word;
  logic [3:1]      stage_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[2:1], issue};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_block <= {stage_block[2:1], head_block};
    stage_bank <= {stage_bank[2:1], head_bank};
    stage_raw <= {stage_raw[2:1], head_raw};
    stage_word <= {stage_word[2:1], word};
    stage_last <= {stage_last[2:1], last};
  end

  // slots and indices of the block in the corner and assembly stages
  logic [1:0]       view_store;
  logic [3:0][31:0] view_z0;
  logic [3:0][31:0] view_dzdx;
  logic [3:0][31:0] view_dzdy;
  logic [3:0]       view_used;

  assign view_store = stage_valid[3] ? {stage_block[3][3], stage_bank[3]} : {stage_block[2][3], stage_bank[2]};
  assign view_z0 = slot_z0[view_store];
  assign view_dzdx = slot_dzdx[view_store];
  assign view_dzdy = slot_dzdy[view_store];
  assign index_store = view_store;

  for (genvar slot = 0; slot < 4; slot++) begin : g_used
    assign view_used[slot] = |live[view_store][slot];
  end

  // corner depth of the slot that the word holds
  logic [1:0]  corner_slot;
  logic [3:0]  corner_block;
  logic [37:0] corner_dzdx;
  logic [37:0] corner_dzdy;
  logic [37:0] x_term;
  logic [37:0] y_term;
  logic [37:0] corner;
  logic [37:0] corner_held;

  assign corner_block = stage_block[2];

  always_comb begin
    case (stage_word[2])
      4'd0: corner_slot = 2'd0;
      4'd1: corner_slot = 2'd1;
      4'd2: corner_slot = 2'd1;
      4'd3: corner_slot = 2'd2;
      default: corner_slot = 2'd3;
    endcase
  end

  assign corner_dzdx = {{6{view_dzdx[corner_slot][31]}}, view_dzdx[corner_slot]};
  assign corner_dzdy = {{6{view_dzdy[corner_slot][31]}}, view_dzdy[corner_slot]};

  // cx and cy are 8 times the block's column and row
  assign x_term = (corner_block[0] ? corner_dzdx << 3 : 38'd0) + (corner_block[1] ? corner_dzdx << 4 : 38'd0);
  assign y_term = (corner_block[2] ? corner_dzdy << 3 : 38'd0) + (corner_block[3] ? corner_dzdy << 4 : 38'd0);
  assign corner = {6'd0, view_z0[corner_slot]} + x_term + y_term;

  always_ff @(posedge core_clk) begin
    if (stage_valid[2] && !stage_raw[2]) begin
      corner_held <= view_used[corner_slot] ? corner : 38'd0;
    end
  end

  // assemble the block record, free slots leave as zeros
  logic [575:0] record;

  always_comb begin
    record = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (view_used[slot]) begin
        record[102*slot +: 38] = corner_held;
        record[102*slot+38 +: 32] = view_dzdx[slot];
        record[102*slot+70 +: 32] = view_dzdy[slot];
      end
    end
    record[408 +: 128] = index_bits;
  end

  logic [8:0][63:0] record_words;
  logic [63:0]      record_word;

  assign record_words = record;

  always_comb begin
    if (stage_word[3] <= 4'd8) begin
      record_word = record_words[stage_word[3]];
    end else begin
      record_word = 64'd0;
    end
  end

  assign word_valid = stage_valid[3];
  assign word_data = stage_raw[3] ? read_data : record_word;
  assign word_block = stage_block[3];
  assign word_raw = stage_raw[3];
  assign word_last = stage_last[3];

  // free the store once its last word leaves
  assign release_valid = stage_valid[3] & stage_last[3];
  assign release_store = {stage_block[3][3], stage_bank[3]};
  assign busy = (count != 3'd0) | (|stage_valid);

endmodule
