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

  logic        registered_rs_pl_ready;
  logic        registered_rs_cv_ready;
  logic        setup_accept;
  logic        setup_write;
  logic        setup_clk;
  logic [6:0]  setup_id;
  logic [95:0] setup_coeff;
  logic        write_valid;
  logic        write_clk;
  logic [6:0]  write_id;
  logic [95:0] write_coeff;
  logic        record_accept;
  logic        forward_hit;
  logic        read_clk;
  logic        read_ren;
  logic        read_forward;
  logic [6:0]  read_id;
  logic [1:0]  read_target;
  logic        tile_clk;
  logic        tile_start;
  logic [3:0]  eot_count;
  logic [2:0]  tile_func;
  logic [15:0] tile_clear;
  logic [2:0]  start_func;
  logic [15:0] start_clear;
  logic [1:0]  entry_count;
  logic [1:0]  remaining;
  logic [1:0]  next_count;
  logic [1:0]  write_entry;
  logic [1:0]  read_entry;
  logic [1:0]  next_head;
  logic [2:0]  entry_load;
  logic [2:0]  coeff_load;
  logic [2:0]  coeff_on_ram;
  logic [91:0] entry_record [3];
  logic [95:0] entry_coeff [3];
  logic [2:0]  entry_tile [3];
  logic [91:0] head_record;
  logic [2:0]  credits [8];
  logic [7:0]  credit_taken;
  logic [7:0]  credit_left;
  logic [2:0]  head_tile;
  logic [2:0]  next_tile;
  logic        next_dispatch;
  logic [95:0] head_coeff;
  logic        dispatch;

  // Entries are used in turn, 0, 1, 2, 0, ...
  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  // The registered readies would stay high for the first edge after rst_n
  // falls, while the core is already in reset. Gate both with the reset,
  // which the synchronizer asserts as soon as rst_n falls, so that neither
  // link transfers from that moment.
  assign rs_pl_ready = registered_rs_pl_ready & rst_n;
  assign rs_cv_ready = registered_rs_cv_ready & rst_n;

  // Setups pass two stages: the first registers the port, the second writes
  // the plane-table macros, so that the macros' write enable and its clock
  // gate's enable are one register output.
  assign setup_accept = rs_pl_valid & rs_pl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      registered_rs_pl_ready <= 1'b0;
      setup_write <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      registered_rs_pl_ready <= 1'b1;
      setup_write <= setup_accept;
      write_valid <= setup_write;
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

  zru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (setup_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_id <= setup_id;
    write_coeff <= setup_coeff;
  end

  assign plane_wen = write_valid;
  assign plane_waddr = write_id;
  assign plane_wdata = write_coeff;

  // Register a record's plane ID and read the plane table in the next cycle,
  // the read cycle. In that cycle the second setup stage holds the setup
  // accepted in the record's own acceptance cycle less one, which the record
  // must see and the macros do not yet hold; if it has the record's ID, the
  // macros are not read and its data is forwarded. The first stage, which
  // holds a setup accepted in the record's own cycle, is never forwarded.
  // The compare is made in the acceptance cycle against the first stage,
  // whose setup moves to the second stage at the same edge as the record's
  // ID, so that the macros' read enable and its clock gate's enable are one
  // register output.
  assign record_accept = rs_cv_valid & rs_cv_ready;
  assign forward_hit = setup_write & (setup_id == rs_cv_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ren <= 1'b0;
      read_forward <= 1'b0;
    end else begin
      read_ren <= record_accept & ~forward_hit;
      read_forward <= record_accept & forward_hit;
    end
  end

  // The ID and the entry of the record in its read cycle; they matter only
  // when a read enable or forward is set, so they load on an accepted record
  // alone.
  zru_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (record_accept),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_id <= rs_cv_id;
    read_target <= write_entry;
  end

  assign plane_ren = read_ren;
  assign plane_raddr = read_id;

  // latch the settings at each screen-tile start
  assign start_func = tile_start ? settings_func : tile_func;
  assign start_clear = tile_start ? settings_clear : tile_clear;

  // The gate is also open in reset, so that the reset acts between records.
  zru_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (record_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      tile_start <= 1'b1;
      eot_count <= 4'd0;
    end else begin
      if (rs_cv_eot) begin
        eot_count <= eot_count + 4'd1;
      end
      tile_start <= rs_cv_eot & (eot_count == 4'd15);
    end
  end

  always_ff @(posedge tile_clk) begin
    if (record_accept) begin
      tile_func <= start_func;
      tile_clear <= start_clear;
    end
  end

  // Decide the next cycle's dispatch and ready from this cycle's state, so
  // that neither waits for the head entry's data. A record's coefficients
  // arrive from the macros in the second cycle after its acceptance, so only
  // records that were already buffered at the start of this cycle can be
  // dispatched in the next one: the head, or the entry after it if the head
  // leaves now. The tile of the head is kept in its own register, which the
  // credits and the feeders read at once.
  assign head_record = entry_record[read_entry];
  assign remaining = entry_count - {1'b0, dispatch};
  assign next_count = remaining + {1'b0, record_accept};
  assign next_head = dispatch ? next_entry(read_entry) : read_entry;
  assign next_tile = (remaining != 2'd0) ? entry_tile[next_head]
                   : record_accept ? rs_cv_block[2:0] : head_tile;
  assign next_dispatch = (remaining != 2'd0) & credit_left[entry_tile[next_head]];

  // track the three-entry buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      write_entry <= 2'd0;
      read_entry <= 2'd0;
      head_tile <= 3'd0;
      dispatch <= 1'b0;
      registered_rs_cv_ready <= 1'b0;
      coeff_on_ram <= 3'b000;
    end else begin
      entry_count <= next_count;
      if (record_accept) begin
        write_entry <= next_entry(write_entry);
      end
      if (dispatch) begin
        read_entry <= next_entry(read_entry);
      end
      head_tile <= next_tile;
      dispatch <= next_dispatch;
      registered_rs_cv_ready <= settings_valid & (next_count != 2'd3);
      for (int entry = 0; entry < 3; entry++) begin
        coeff_on_ram[entry] <= read_ren & (read_target == 2'(entry));
      end
    end
  end

  // store records and their coefficients
  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic entry_clk;
    logic coeff_clk;

    assign entry_load[entry] = record_accept & (write_entry == 2'(entry));

    // A forwarded setup is stored in the read cycle. Coefficients read from
    // the macros are stored in the next cycle, unless the record is
    // dispatched straight from the read data.
    assign coeff_load[entry] = (read_forward & (read_target == 2'(entry)))
                             | (coeff_on_ram[entry] & ~(dispatch & (read_entry == 2'(entry))));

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
    logic [2:0]  record_tile;
    logic [95:0] coeff;

    always_ff @(posedge entry_clk) begin
      record <= {start_clear, start_func, rs_cv_eot, rs_cv_mask, rs_cv_id, rs_cv_block[3]};
      record_tile <= rs_cv_block[2:0];
    end

    always_ff @(posedge coeff_clk) begin
      coeff <= coeff_on_ram[entry] ? plane_rdata : write_coeff;
    end

    assign entry_record[entry] = record;
    assign entry_tile[entry] = record_tile;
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
