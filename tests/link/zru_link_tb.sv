// Link input and plane table cases
module zru_link_tb;

  localparam real HALF_NS = 0.444;
  localparam real DRIVE_NS = 0.2;
  localparam int CREDIT_DELAY = 3;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int CASES = 11;
  localparam string CASE_NAMES [CASES] = '{"a", "b", "c", "d", "e", "f", "g", "h", "i", "j", "k"};
  localparam int CASE_A = 0;
  localparam int CASE_B = 1;
  localparam int CASE_C = 2;
  localparam int CASE_D = 3;
  localparam int CASE_E = 4;
  localparam int CASE_F = 5;
  localparam int CASE_G = 6;
  localparam int CASE_H = 7;
  localparam int CASE_I = 8;
  localparam int CASE_J = 9;
  localparam int CASE_K = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rs_pl_valid = 1'b0;
  logic        rs_pl_ready;
  logic [6:0]  rs_pl_id = '0;
  logic [31:0] rs_pl_z0 = '0;
  logic [31:0] rs_pl_dzdx = '0;
  logic [31:0] rs_pl_dzdy = '0;
  logic        rs_cv_valid = 1'b0;
  logic        rs_cv_ready;
  logic [6:0]  rs_cv_id = '0;
  logic [3:0]  rs_cv_block = '0;
  logic [63:0] rs_cv_mask = '0;
  logic        rs_cv_eot = 1'b0;
  logic [2:0]  settings_func = 3'd1;
  logic [15:0] settings_clear = 16'hffff;
  logic        settings_valid = 1'b1;
  logic [7:0]  credit_return = '0;
  logic        plane_ren;
  logic [6:0]  plane_raddr;
  logic [63:0] plane_rdata_0;
  logic [31:0] plane_rdata_dzdy;
  logic [31:0] unused_plane_rdata;
  logic        plane_wen;
  logic [6:0]  plane_waddr;
  logic [95:0] plane_wdata;
  logic        rec_valid;
  logic [3:0]  rec_block;
  logic [6:0]  rec_id;
  logic [63:0] rec_mask;
  logic        rec_eot;
  logic [2:0]  rec_func;
  logic [15:0] rec_clear;
  logic [31:0] rec_z0;
  logic [31:0] rec_dzdx;
  logic [31:0] rec_dzdy;

  always #(HALF_NS) clk = ~clk;

  zru_link_in u_link_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rs_pl_valid    (rs_pl_valid),
    .rs_pl_ready    (rs_pl_ready),
    .rs_pl_id       (rs_pl_id),
    .rs_pl_z0       (rs_pl_z0),
    .rs_pl_dzdx     (rs_pl_dzdx),
    .rs_pl_dzdy     (rs_pl_dzdy),
    .rs_cv_valid    (rs_cv_valid),
    .rs_cv_ready    (rs_cv_ready),
    .rs_cv_id       (rs_cv_id),
    .rs_cv_block    (rs_cv_block),
    .rs_cv_mask     (rs_cv_mask),
    .rs_cv_eot      (rs_cv_eot),
    .settings_func  (settings_func),
    .settings_clear (settings_clear),
    .settings_valid (settings_valid),
    .plane_ren      (plane_ren),
    .plane_raddr    (plane_raddr),
    .plane_rdata    ({plane_rdata_dzdy, plane_rdata_0}),
    .plane_wen      (plane_wen),
    .plane_waddr    (plane_waddr),
    .plane_wdata    (plane_wdata),
    .credit_return  (credit_return),
    .rec_valid      (rec_valid),
    .rec_block      (rec_block),
    .rec_id         (rec_id),
    .rec_mask       (rec_mask),
    .rec_eot        (rec_eot),
    .rec_func       (rec_func),
    .rec_clear      (rec_clear),
    .rec_z0         (rec_z0),
    .rec_dzdx       (rec_dzdx),
    .rec_dzdy       (rec_dzdy)
  );

  // plane table as the top wires it
  zru_plane_ram u_plane_ram_0 (
    .clk   (clk),
    .ren   (plane_ren),
    .raddr (plane_raddr),
    .rdata (plane_rdata_0),
    .wen   (plane_wen),
    .waddr (plane_waddr),
    .wdata (plane_wdata[63:0])
  );

  zru_plane_ram u_plane_ram_1 (
    .clk   (clk),
    .ren   (plane_ren),
    .raddr (plane_raddr),
    .rdata ({unused_plane_rdata, plane_rdata_dzdy}),
    .wen   (plane_wen),
    .waddr (plane_waddr),
    .wdata ({32'd0, plane_wdata[95:64]})
  );

  // Case bookkeeping
  typedef struct {
    int          case_index;
    logic [6:0]  id;
    logic [3:0]  block;
    logic [63:0] mask;
    logic [95:0] coeff;
    bit          lost;
    int          accepted;
    logic        eot;
    logic [2:0]  func;
    logic [15:0] clear;
  } record_t;

  record_t expected [$];
  int cycle = 0;
  bit checking = 1'b0;
  int current_case = CASE_A;
  int failures [CASES];
  int checks [CASES];
  int dispatches [CASES];
  int first_dispatch [CASES];
  int last_dispatch [CASES];
  int setup_taken = -1;
  int record_taken = -1;
  logic [95:0] offered_coeff;
  bit offered_lost;
  logic last_rst_n = 1'b0;
  logic last_settings_valid = 1'b0;
  bit credit_hold [8];
  int credit_due [8][$];

  // Screen tiles as the records define them: the first record after a reset
  // and the one after every sixteenth end-of-tile record start one.
  bit screen_start = 1'b1;
  int end_count = 0;
  logic [2:0] screen_func;
  logic [15:0] screen_clear;

  initial begin
    foreach (first_dispatch[k]) first_dispatch[k] = -1;
  end

  function automatic logic [95:0] plane(int tag);
    return {32'hC000_0000 | 32'(tag), 32'hB000_0000 | 32'(tag), 32'hA000_0000 | 32'(tag)};
  endfunction

  function automatic void fail(int case_index, string message);
    failures[case_index]++;
    $display("link: case %s FAULT at cycle %0d: %s", CASE_NAMES[case_index], cycle, message);
  endfunction

  function automatic void check(int case_index, bit condition, string message);
    checks[case_index]++;
    if (!condition) begin
      fail(case_index, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // Compare a dispatch with the oldest accepted record
  function automatic void take_dispatch();
    record_t record;
    logic [95:0] coeff;

    if (expected.size() == 0) begin
      fail(current_case, $sformatf("dispatch of ID %0d with no record waiting", rec_id));
      return;
    end
    record = expected.pop_front();
    coeff = {rec_dzdy, rec_dzdx, rec_z0};
    dispatches[record.case_index]++;
    if (first_dispatch[record.case_index] < 0) begin
      first_dispatch[record.case_index] = cycle;
    end
    last_dispatch[record.case_index] = cycle;
    check(record.case_index, !record.lost,
          $sformatf("record of ID %0d accepted in cycle %0d was dispatched after the reset", record.id,
                    record.accepted));
    check(record.case_index, rec_id === record.id && rec_block === record.block && rec_mask === record.mask,
          $sformatf("record of cycle %0d: ID %0d block %0d, expected ID %0d block %0d", record.accepted, rec_id,
                    rec_block, record.id, record.block));
    check(record.case_index, rec_eot === record.eot && rec_func === record.func && rec_clear === record.clear,
          $sformatf("record of ID %0d accepted in cycle %0d: eot %b function %0d clear %h, expected %b %0d %h",
                    record.id, record.accepted, rec_eot, rec_func, rec_clear, record.eot, record.func, record.clear));
    check(record.case_index, coeff === record.coeff,
          $sformatf("record of ID %0d accepted in cycle %0d: plane %h, expected %h", record.id, record.accepted,
                    coeff, record.coeff));
    credit_due[rec_block[2:0]].push_back(cycle + CREDIT_DELAY);
  endfunction

  // Watch the links, the table and the dispatches
  always @(negedge clk) begin
    if (checking) begin
      if (rs_cv_ready !== 1'b0 && !(last_rst_n === 1'b1 && last_settings_valid === 1'b1)) begin
        fail(current_case, "rs_cv_ready high without reset released and settings valid in the cycle before");
      end
      if (rs_pl_ready !== 1'b0 && last_rst_n !== 1'b1) begin
        fail(current_case, "rs_pl_ready high without reset released in the cycle before");
      end
      if ($isunknown({rs_pl_ready, rs_cv_ready, rec_valid, plane_ren, plane_wen})) begin
        fail(current_case, "unknown ready, dispatch or table enable");
      end
      if (plane_ren === 1'b1 && plane_wen === 1'b1 && plane_raddr === plane_waddr) begin
        fail(current_case, $sformatf("table read and written at ID %0d in one cycle", plane_raddr));
      end
      if (rs_pl_valid && rs_pl_ready === 1'b1) begin
        setup_taken = cycle;
      end
      if (rs_cv_valid && rs_cv_ready === 1'b1) begin
        record_taken = cycle;
        if (screen_start) begin
          screen_func = settings_func;
          screen_clear = settings_clear;
        end
        expected.push_back('{current_case, rs_cv_id, rs_cv_block, rs_cv_mask, offered_coeff, offered_lost, cycle,
                             rs_cv_eot, screen_func, screen_clear});
        screen_start = rs_cv_eot && end_count == 15;
        if (rs_cv_eot) begin
          end_count = (end_count + 1) % 16;
        end
      end
      if (rec_valid === 1'b1) begin
        take_dispatch();
      end

      // A reset drops the buffer and the credits on their way home.
      if (rst_n !== 1'b1) begin
        foreach (expected[k]) begin
          if (!expected[k].lost) begin
            fail(expected[k].case_index, $sformatf("record of cycle %0d lost in a reset", expected[k].accepted));
          end
        end
        expected.delete();
        foreach (credit_due[tile]) credit_due[tile].delete();
        screen_start = 1'b1;
        end_count = 0;
      end
    end
    last_rst_n = rst_n;
    last_settings_valid = settings_valid;
  end

  // return each credit a few cycles after its dispatch
  always @(posedge clk) begin
    #(DRIVE_NS);
    for (int tile = 0; tile < 8; tile++) begin
      credit_return[tile] = 1'b0;
      if (!credit_hold[tile] && credit_due[tile].size() > 0 && credit_due[tile][0] <= cycle) begin
        credit_return[tile] = 1'b1;
        void'(credit_due[tile].pop_front());
      end
    end
  end

  // Link drivers
  task automatic tick();
    @(posedge clk);
    #(DRIVE_NS);
    rs_pl_valid = 1'b0;
    rs_cv_valid = 1'b0;
  endtask

  task automatic offer_setup(logic [6:0] id, logic [95:0] coeff);
    rs_pl_valid = 1'b1;
    rs_pl_id = id;
    {rs_pl_dzdy, rs_pl_dzdx, rs_pl_z0} = coeff;
  endtask

  task automatic offer_record(logic [6:0] id, logic [3:0] block, logic [95:0] coeff, bit lost = 1'b0,
                              bit eot = 1'b0);
    rs_cv_valid = 1'b1;
    rs_cv_id = id;
    rs_cv_block = block;
    rs_cv_eot = eot;
    rs_cv_mask = {id, block, 21'(cycle), 32'h5a5a_0000 | 32'(cycle)};
    offered_coeff = coeff;
    offered_lost = lost;
  endtask

  // check that the last cycle's offers were taken
  task automatic taken(bit setup, bit record, string what);
    if (setup) begin
      check(current_case, setup_taken == cycle - 1, $sformatf("%s: setup not accepted in cycle %0d", what, cycle - 1));
    end
    if (record) begin
      check(current_case, record_taken == cycle - 1,
            $sformatf("%s: record not accepted in cycle %0d", what, cycle - 1));
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // a setup or a record that must be taken at once
  task automatic write_word(logic [6:0] id, logic [95:0] coeff, string what);
    offer_setup(id, coeff);
    tick();
    taken(1, 0, what);
  endtask

  task automatic send(logic [6:0] id, logic [3:0] block, logic [95:0] coeff, string what, bit eot = 1'b0);
    offer_record(id, block, coeff, 1'b0, eot);
    tick();
    taken(0, 1, what);
  endtask

  // wait until every accepted record has left
  task automatic settle(int limit = 60);
    int waited = 0;

    while (expected.size() > 0 && waited < limit) begin
      tick();
      waited++;
    end
    check(current_case, expected.size() == 0,
          $sformatf("%0d records still waiting after %0d cycles", expected.size(), limit));
    idle(CREDIT_DELAY + 2);
  endtask

  task automatic start_case(int case_index, string title);
    current_case = case_index;
    $display("link: case %s, %s, from cycle %0d", CASE_NAMES[case_index], title, cycle);
  endtask

  task automatic reset(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // Cases
  initial begin
    int release_cycle;
    int start;
    bit setup_done;
    bit record_done;
    string failed_cases;
    int length;
    logic [6:0] id;
    logic [6:0] other_id;
    logic [6:0] lost_id;
    logic [6:0] fill_id;
    logic [95:0] old_word;
    logic [95:0] new_word;
    logic [95:0] other_old;
    logic [95:0] other_new;

    $display("link: core reset for 4 cycles");
    idle(2);
    checking = 1'b1;
    idle(2);
    rst_n = 1'b1;
    idle(2);

    // write the first word of IDs 1 to 20
    for (int id = 1; id <= 20; id++) begin
      offer_setup(7'(id), plane(32'h100 + id));
      tick();
    end
    idle(4);

    start_case(CASE_A, "setup in k, records to its ID in k+1, k+2 and k+3");
    offer_setup(7'd1, plane(32'h201));
    tick();
    taken(1, 0, "a1 setup");
    for (int k = 1; k <= 3; k++) begin
      offer_record(7'd1, 4'(k), plane(32'h201));
      tick();
      taken(0, 1, $sformatf("a1 record k+%0d", k));
    end
    settle();

    // the same with other setups behind it in the first stage
    offer_setup(7'd3, plane(32'h203));
    tick();
    taken(1, 0, "a2 setup");
    for (int k = 1; k <= 3; k++) begin
      offer_record(7'd3, 4'(k + 8), plane(32'h203));
      offer_setup(7'(2 * k + 20), plane(32'h220 + k));
      tick();
      taken(1, 1, $sformatf("a2 record k+%0d", k));
    end
    settle();

    start_case(CASE_B, "setup A in j-1, setup B and a record in j, a record in j+1");
    offer_setup(7'd5, plane(32'h2a5));
    tick();
    taken(1, 0, "b1 setup A");
    offer_setup(7'd5, plane(32'h2b5));
    offer_record(7'd5, 4'd4, plane(32'h2a5));
    tick();
    taken(1, 1, "b1 setup B and record");
    offer_record(7'd5, 4'd5, plane(32'h2b5));
    tick();
    taken(0, 1, "b1 record j+1");
    settle();

    // a setup and a record to one ID in one cycle, no setup before
    offer_setup(7'd6, plane(32'h2b6));
    offer_record(7'd6, 4'd6, plane(32'h106));
    tick();
    taken(1, 1, "b2 setup and record");
    offer_record(7'd6, 4'd7, plane(32'h2b6));
    tick();
    taken(0, 1, "b2 record after");
    idle(3);
    offer_record(7'd6, 4'd7, plane(32'h2b6));
    tick();
    taken(0, 1, "b2 record from the table");
    settle();

    start_case(CASE_C, "setup and record offered from the first cycle after the reset");
    reset(3);
    release_cycle = cycle;
    setup_done = 1'b0;
    record_done = 1'b0;
    for (int k = 0; k < 10 && !(setup_done && record_done); k++) begin
      if (!setup_done) offer_setup(7'd8, plane(32'h2c8));
      if (!record_done) offer_record(7'd8, 4'd2, plane(32'h108));
      tick();
      setup_done = setup_done || setup_taken == cycle - 1;
      record_done = record_done || record_taken == cycle - 1;
    end
    check(CASE_C, setup_taken == release_cycle + 1 && record_taken == release_cycle + 1,
          $sformatf("c1: setup taken in cycle %0d and record in %0d after a release in %0d, expected both in %0d",
                    setup_taken, record_taken, release_cycle, release_cycle + 1));
    offer_record(7'd8, 4'd3, plane(32'h2c8));
    tick();
    taken(0, 1, "c1 record after the setup");
    settle();

    // settings valid four cycles after the release
    settings_valid = 1'b0;
    reset(3);
    release_cycle = cycle;
    setup_done = 1'b0;
    record_done = 1'b0;
    for (int k = 0; k < 12 && !(setup_done && record_done); k++) begin
      if (k == 4) settings_valid = 1'b1;
      if (!setup_done) offer_setup(7'd7, plane(32'h2c7));
      if (!record_done) offer_record(7'd7, 4'd4, plane(32'h2c7));
      tick();
      setup_done = setup_done || setup_taken == cycle - 1;
      record_done = record_done || record_taken == cycle - 1;
    end
    check(CASE_C, setup_taken == release_cycle + 1 && record_taken == release_cycle + 5,
          $sformatf("c2: setup taken in cycle %0d and record in %0d after a release in %0d, expected %0d and %0d",
                    setup_taken, record_taken, release_cycle, release_cycle + 1, release_cycle + 5));
    settle();

    start_case(CASE_D, "core reset with setups in both stages and a record in its read cycle");
    offer_setup(7'd10, plane(32'h2da));
    tick();
    taken(1, 0, "d setup in the second stage at the reset");
    offer_setup(7'd9, plane(32'h2d9));
    offer_record(7'd9, 4'd6, plane(32'h2d9), 1'b1);
    tick();
    taken(1, 1, "d setup in the first stage and record in its read cycle at the reset");
    reset(3);
    check(CASE_D, first_dispatch[CASE_D] < 0, "a record was dispatched across the reset");
    idle(2);

    // the first stage's setup is lost, the second stage's was written
    offer_record(7'd9, 4'd0, plane(32'h109));
    tick();
    taken(0, 1, "d record to the first stage's ID after the reset");
    offer_record(7'd10, 4'd1, plane(32'h2da));
    tick();
    taken(0, 1, "d record to the second stage's ID after the reset");
    offer_setup(7'd9, plane(32'h3d9));
    tick();
    taken(1, 0, "d new setup");
    offer_record(7'd9, 4'd2, plane(32'h3d9));
    tick();
    taken(0, 1, "d record forwarded after the reset");
    idle(2);
    offer_record(7'd9, 4'd3, plane(32'h3d9));
    tick();
    taken(0, 1, "d record from the table after the reset");
    settle();

    start_case(CASE_E, "a record every cycle with credits available");
    start = cycle;
    for (int k = 0; k < 24; k++) begin
      offer_record(7'(11 + k % 8), 4'(k % 16), plane(32'h100 + 11 + k % 8));
      tick();
      taken(0, 1, $sformatf("e record %0d", k));
    end
    settle();
    check(CASE_E, dispatches[CASE_E] == 24 && first_dispatch[CASE_E] == start + 2
                  && last_dispatch[CASE_E] == start + 25,
          $sformatf("e: %0d dispatches in cycles %0d to %0d, expected 24 in cycles %0d to %0d", dispatches[CASE_E],
                    first_dispatch[CASE_E], last_dispatch[CASE_E], start + 2, start + 25));

    start_case(CASE_F, "a record waiting for a credit while its ID is set up again");
    credit_hold[5] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      offer_record(7'd11, 4'd5, plane(32'h10b));
      tick();
      taken(0, 1, $sformatf("f record %0d to tile 5", k));
    end
    offer_record(7'd12, 4'd13, plane(32'h10c));
    tick();
    taken(0, 1, "f waiting record");
    idle(1);
    offer_setup(7'd12, plane(32'h2f2));
    tick();
    taken(1, 0, "f setup behind the waiting record");
    offer_record(7'd12, 4'd6, plane(32'h2f2));
    tick();
    taken(0, 1, "f record behind the waiting one");
    idle(12);
    check(CASE_F, dispatches[CASE_F] == 4,
          $sformatf("f: %0d dispatches while tile 5 had no credit, expected 4", dispatches[CASE_F]));
    credit_hold[5] = 1'b0;
    settle();
    check(CASE_F, dispatches[CASE_F] == 6, $sformatf("f: %0d dispatches, expected 6", dispatches[CASE_F]));

    start_case(CASE_G, "setup to an ID k cycles before its next record, after a record read the ID");
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k <= 3; k++) begin
        id = 7'(40 + 4 * pass + k);
        old_word = plane(32'h400 + id);
        new_word = plane(32'h500 + id);
        write_word(id, old_word, $sformatf("g%0d k=%0d first word", pass, k));
        idle(3);

        // read the first word, then set the ID up again
        send(id, 4'(k), old_word, $sformatf("g%0d k=%0d record that reads the first word", pass, k));
        idle(pass == 0 ? 3 : 0);
        offer_setup(id, new_word);
        if (k == 0) begin
          offer_record(id, 4'(k + 4), old_word);
        end
        tick();
        taken(1, k == 0, $sformatf("g%0d k=%0d setup", pass, k));
        if (k > 0) begin
          idle(k - 1);
          send(id, 4'(k + 4), new_word, $sformatf("g%0d record %0d cycles after the setup", pass, k));
        end

        // the next record has the new word in every case
        send(id, 4'(k + 8), new_word, $sformatf("g%0d k=%0d record after", pass, k));
        settle();
      end
    end

    start_case(CASE_H, "setup to another ID between two records of one ID");
    for (int place = 0; place <= 3; place++) begin
      id = 7'(50 + 2 * place);
      other_id = id + 7'd1;
      old_word = plane(32'h600 + id);
      other_old = plane(32'h600 + other_id);
      other_new = plane(32'h700 + other_id);
      write_word(id, old_word, $sformatf("h%0d word of X", place));
      write_word(other_id, other_old, $sformatf("h%0d first word of Y", place));
      idle(3);

      // The records to X stand in steps 0 and 3 and the setup to Y in step
      // place. The idle port shows Y's ID, as a rasterizer may leave it.
      for (int step = 0; step <= 3; step++) begin
        if (step == 0 || step == 3) begin
          offer_record(id, 4'(step + place), old_word);
        end else begin
          rs_cv_id = other_id;
        end
        if (step == place) begin
          offer_setup(other_id, other_new);
        end
        tick();
        taken(step == place, step == 0 || step == 3, $sformatf("h%0d step %0d", place, step));
      end

      // Y then reads its new word
      idle(1);
      send(other_id, 4'(place + 8), other_new, $sformatf("h%0d record to Y", place));
      settle();
    end

    start_case(CASE_I, "records to one ID back to back and after idle cycles with the port changing");
    for (int k = 0; k < 4; k++) begin
      write_word(7'(60 + k), plane(32'h800 + 60 + k), $sformatf("i word of ID %0d", 60 + k));
    end
    idle(3);
    for (int k = 0; k < 4; k++) begin
      send(7'd60, 4'(k), plane(32'h83c), $sformatf("i record %0d back to back", k));
    end

    // gaps of 1 to 3 idle cycles, each with other IDs on the idle port
    for (int gap = 1; gap <= 3; gap++) begin
      for (int step = 0; step < gap; step++) begin
        rs_cv_id = 7'(61 + step);
        rs_cv_block = 4'(step + 8);
        tick();
      end
      send(7'd60, 4'(gap + 4), plane(32'h83c), $sformatf("i record after a gap of %0d", gap));
    end

    // two IDs in turn, back to back and after gaps
    for (int k = 0; k < 6; k++) begin
      id = (k % 2 == 0) ? 7'd61 : 7'd62;
      send(id, 4'(k + 8), plane(32'h800 + id), $sformatf("i record %0d in turn", k));
      if (k >= 2) begin
        rs_cv_id = 7'd63;
        idle(k % 3 + 1);
      end
    end
    settle();

    start_case(CASE_J, "reset in mid-traffic, then records to a lost setup's ID and to a written one");
    for (int pass = 0; pass < 4; pass++) begin
      length = (pass < 2) ? 1 : 4;
      id = 7'(70 + 4 * pass);
      other_id = id + 7'd1;
      lost_id = id + 7'd2;
      fill_id = id + 7'd3;
      old_word = plane(32'h900 + id);
      other_old = plane(32'h900 + other_id);
      for (int k = 0; k < 4; k++) begin
        write_word(7'(id + k), plane(32'h900 + id + k), $sformatf("j%0d first words", pass));
      end
      idle(3);

      // A screen tile is under way. New settings come before the reset and
      // stay out of its records.
      send(fill_id, 4'd1, plane(32'h900 + fill_id), $sformatf("j%0d record in the screen tile", pass));
      settings_func = 3'(2 + pass);
      settings_clear = 16'h1000 * 16'(pass + 1) + 16'h0234;

      // The record to X is read while its setup enters the first stage and
      // Y's setup is in the second stage at the reset edge.
      send(id, 4'd2, old_word, $sformatf("j%0d record that reads X", pass));
      offer_setup(other_id, plane(32'ha00 + other_id));
      offer_record(fill_id, 4'd3, plane(32'h900 + fill_id));
      tick();
      taken(1, 1, $sformatf("j%0d setup to Y", pass));
      offer_setup(id, plane(32'ha00 + id));
      offer_record(id, 4'd4, old_word, 1'b1);
      tick();
      taken(1, 1, $sformatf("j%0d setup to X and a record in its read cycle at the reset", pass));

      // Nothing is taken in the reset cycle. Half of the passes offer a
      // record then, and half leave the port idle.
      rst_n = 1'b0;
      offer_setup(lost_id, plane(32'ha00 + lost_id));
      if (pass == 0 || pass == 3) begin
        offer_record(lost_id, 4'd5, plane(32'h900 + lost_id), 1'b1);
      end
      tick();
      check(CASE_J, setup_taken != cycle - 1 && record_taken != cycle - 1,
            $sformatf("j%0d: a transfer taken in the reset cycle", pass));
      idle(length - 1);
      rst_n = 1'b1;
      check(CASE_J, rs_cv_ready === 1'b0 && rs_pl_ready === 1'b0, $sformatf("j%0d: ready in reset", pass));
      idle(1);

      // X's setup was lost, Y's was written, the third ID's was lost
      if (pass % 2 == 0) begin
        send(id, 4'd6, old_word, $sformatf("j%0d first record after the reset, to X", pass));
        send(other_id, 4'd7, plane(32'ha00 + other_id), $sformatf("j%0d record to Y", pass));
      end else begin
        send(other_id, 4'd6, plane(32'ha00 + other_id), $sformatf("j%0d first record after the reset, to Y", pass));
        send(id, 4'd7, old_word, $sformatf("j%0d record to X", pass));
      end
      settings_func = 3'd1;
      settings_clear = 16'hffff;
      send(lost_id, 4'd8, plane(32'h900 + lost_id), $sformatf("j%0d record to the reset cycle's ID", pass));
      settle();
    end

    start_case(CASE_K, "sixteen end-of-tile records end a screen tile, and a reset restarts the count");
    for (int block = 0; block < 16; block++) begin
      write_word(7'(90 + block), plane(32'hb00 + 90 + block), $sformatf("k word of ID %0d", 90 + block));
    end
    idle(3);
    for (int block = 0; block < 16; block++) begin
      id = 7'(90 + block);
      if (block == 3) begin
        settings_func = 3'd6;
        settings_clear = 16'h5a5a;
      end
      send(id, 4'(block), plane(32'hb00 + id), $sformatf("k record before the end of block %0d", block));
      send(id, 4'(block), plane(32'hb00 + id), $sformatf("k end of block %0d", block), 1'b1);
    end
    settings_func = 3'd0;
    settings_clear = 16'h6b6b;
    send(7'd90, 4'd0, plane(32'hb5a), "k first record of the next screen tile");
    send(7'd91, 4'd1, plane(32'hb5b), "k second record of the next screen tile");
    settle();

    // five ends, a reset, then sixteen more
    for (int block = 0; block < 5; block++) begin
      id = 7'(90 + block);
      send(id, 4'(block), plane(32'hb00 + id), $sformatf("k end of block %0d before the reset", block), 1'b1);
    end
    settle();
    settings_func = 3'd7;
    settings_clear = 16'h7c7c;
    reset(2);
    idle(1);
    for (int block = 0; block < 16; block++) begin
      if (block == 11) begin
        settings_func = 3'd2;
        settings_clear = 16'h2d2d;
      end
      id = 7'(90 + block);
      send(id, 4'(block), plane(32'hb00 + id), $sformatf("k end of block %0d after the reset", block), 1'b1);
    end
    send(7'd92, 4'd2, plane(32'hb5c), "k first record after sixteen ends since the reset");
    settle();
    settings_func = 3'd1;
    settings_clear = 16'hffff;

    // Verdict
    failed_cases = "";
    for (int k = 0; k < CASES; k++) begin
      $display("LINK CASE %s %s checks %0d faults %0d", CASE_NAMES[k], failures[k] == 0 ? "PASS" : "FAIL", checks[k],
               failures[k]);
      if (failures[k] != 0) begin
        failed_cases = {failed_cases, failed_cases == "" ? "" : ",", CASE_NAMES[k]};
      end
    end
    if (failed_cases == "") begin
      $display("LINK PASS");
    end else begin
      $error("link cases failed: %s", failed_cases);
      $display("LINK FAIL %s", failed_cases);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $error("link cases did not finish in %0d cycles", TIMEOUT_CYCLES);
    $display("LINK FAIL timeout");
    $finish;
  end

endmodule
