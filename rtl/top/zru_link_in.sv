// Rasterizer link input
module zru_link_in
  import zru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rs_pl_valid,
  output logic        rs_pl_ready,
  input  logic [6:0]  rs_pl_id,
  input  logic [31:0] rs_pl_z0,
  input  logic [31:0] rs_pl_dzdx,
  input  logic [31:0] rs_pl_dzdy,
  input  logic        rs_cv_valid,
  output logic        rs_cv_ready,
  input  logic [6:0]  rs_cv_id,
  input  logic [3:0]  rs_cv_block,
  input  logic [63:0] rs_cv_mask,
  input  logic        rs_cv_eot,
  input  logic [2:0]  settings_func,
  input  logic [15:0] settings_clear,
  input  logic        settings_valid,
  output logic        plane_ren,
  output logic [6:0]  plane_raddr,
  input  logic [95:0] plane_rdata,
  output logic        plane_wen,
  output logic [6:0]  plane_waddr,
  output logic [95:0] plane_wdata,
  input  logic [7:0]  credit_return,
  output logic        rec_valid,
  output logic [3:0]  rec_block,
  output logic [6:0]  rec_id,
  output logic [63:0] rec_mask,
  output logic        rec_eot,
  output logic [2:0]  rec_func,
  output logic [15:0] rec_clear,
  output logic [31:0] rec_z0,
  output logic [31:0] rec_dzdx,
  output logic [31:0] rec_dzdy
);

  logic        setup_accept;
  logic        setup_write;
  logic        setup_clk;
  logic [6:0]  setup_id;
  logic [95:0] setup_coeff;
  logic        record_accept;
  logic        forward;
  logic        tile_start;
  logic [3:0]  eot_count;
  logic [2:0]  tile_func;
  logic [15:0] tile_clear;
  logic [2:0]  start_func;
  logic [15:0] start_clear;
  logic [1:0]  entry_count;
  logic [1:0]  remaining;
  logic [1:0]  next_count;
  logic        write_entry;
  logic        read_entry;
  logic [1:0]  entry_load;
  logic [1:0]  coeff_load;
  logic [1:0]  coeff_on_ram;
  logic [91:0] entry_record [2];
  logic [95:0] entry_coeff [2];
  logic [91:0] head_record;
  logic [2:0]  credits [8];
  logic [7:0]  credit_taken;
  logic [7:0]  credit_left;
  logic [2:0]  head_tile;
  logic [2:0]  tail_tile;
  logic [2:0]  held_tile;
  logic [2:0]  next_tile;
  logic        held_go;
  logic        port_go;
  logic        next_dispatch;
  logic [95:0] head_coeff;
  logic        dispatch;

  // register setups for the next cycle's write
  assign setup_accept = rs_pl_valid & rs_pl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_pl_ready <= 1'b0;
      setup_write <= 1'b0;
    end else begin
      rs_pl_ready <= 1'b1;
      setup_write <= setup_accept;
    end
  end

  zru_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_accept),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_id <= rs_pl_id;
    setup_coeff <= {rs_pl_dzdy, rs_pl_dzdx, rs_pl_z0};
  end

  assign plane_wen = setup_write;
  assign plane_waddr = setup_id;
  assign plane_wdata = setup_coeff;

  // Read the plane table in the acceptance cycle, straight from the port. A
  // setup written to the same ID in this cycle is forwarded instead, so the
  // macros never read and write one word together.
  assign record_accept = rs_cv_valid & rs_cv_ready;
  assign forward = setup_write & (setup_id == rs_cv_id);
  assign plane_ren = record_accept & ~forward;
  assign plane_raddr = rs_cv_id;

  // latch the settings at each screen-tile start
  assign start_func = tile_start ? settings_func : tile_func;
  assign start_clear = tile_start ? settings_clear : tile_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start <= 1'b1;
      eot_count <= 4'd0;
    end else if (record_accept) begin
      if (rs_cv_eot) begin
        eot_count <= eot_count + 4'd1;
      end
      tile_start <= rs_cv_eot & (eot_count == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (record_accept) begin
      tile_func <= start_func;
      tile_clear <= start_clear;
    end
  end

  // Decide the next cycle's dispatch and ready from this cycle's state, so
  // that neither waits for the head entry, its tile and that tile's credits.
  // The tiles of the head and of the last record accepted are kept apart
  // from the entries for the same reason. A record on the port can only
  // become the head of an empty buffer, so its tile is looked up beside the
  // held one and the port's valid picks between them last.
  assign head_record = entry_record[read_entry];
  assign remaining = entry_count - {1'b0, dispatch};
  assign next_count = remaining + {1'b0, record_accept};
  assign held_tile = (dispatch & entry_count[1]) ? tail_tile : head_tile;
  assign held_go = credit_left[held_tile];
  assign port_go = credit_left[rs_cv_block[2:0]];
  assign next_tile = ((remaining == 2'd0) & record_accept) ? rs_cv_block[2:0] : held_tile;
  assign next_dispatch = (remaining == 2'd0) ? (record_accept & port_go) : held_go;

  // track the two-entry buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      head_tile <= 3'd0;
      tail_tile <= 3'd0;
      dispatch <= 1'b0;
      rs_cv_ready <= 1'b0;
      coeff_on_ram <= 2'b00;
    end else begin
      entry_count <= next_count;
      write_entry <= write_entry ^ record_accept;
      read_entry <= read_entry ^ dispatch;
      head_tile <= next_tile;
      if (record_accept) begin
        tail_tile <= rs_cv_block[2:0];
      end
      dispatch <= next_dispatch;
      rs_cv_ready <= settings_valid & (next_count != 2'd2);
      coeff_on_ram <= entry_load & {2{~forward}};
    end
  end

  // store records and their coefficients
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;
    logic coeff_clk;

    assign entry_load[entry] = record_accept & (write_entry == entry[0]);

    // Coefficients read from the macros are stored only if the record was not
    // dispatched straight from the read data.
    assign coeff_load[entry] = (entry_load[entry] & forward)
                             | (coeff_on_ram[entry] & ~(dispatch & (read_entry == entry[0])));

    zru_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    zru_clock_gate u_coeff_gate (
      .clk         (clk),
      .enable      (coeff_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (coeff_clk)
    );

    logic [91:0] record;
    logic [95:0] coeff;

    always_ff @(posedge entry_clk) begin
      record <= {start_clear, start_func, rs_cv_eot, rs_cv_mask, rs_cv_id, rs_cv_block[3]};
    end

    always_ff @(posedge coeff_clk) begin
      coeff <= coeff_on_ram[entry] ? plane_rdata : setup_coeff;
    end

    assign entry_record[entry] = record;
    assign entry_coeff[entry] = coeff;
  end

  // count credits per tile
  for (genvar tile = 0; tile < 8; tile++) begin : g_credit
    logic [2:0] next_credits;

    assign credit_taken[tile] = dispatch & (head_tile == tile[2:0]);
    assign next_credits = credits[tile] + {2'b0, credit_return[tile]} - {2'b0, credit_taken[tile]};
    assign credit_left[tile] = next_credits != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[tile] <= 3'(QUEUE_DEPTH);
      end else begin
        credits[tile] <= next_credits;
      end
    end
  end

  // send the head to the first feeder
  assign head_coeff = coeff_on_ram[read_entry] ? plane_rdata : entry_coeff[read_entry];

  assign rec_valid = dispatch;
  // The tile comes from its own register, which the feeders decode at once.
  assign rec_block = {head_record[0], head_tile};
  assign rec_id = head_record[7:1];
  assign rec_mask = head_record[71:8];
  assign rec_eot = head_record[72];
  assign rec_func = head_record[75:73];
  assign rec_clear = head_record[91:76];
  assign rec_z0 = head_coeff[31:0];
  assign rec_dzdx = head_coeff[63:32];
  assign rec_dzdy = head_coeff[95:64];

endmodule
