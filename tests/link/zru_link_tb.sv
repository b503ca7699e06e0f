// Link input and plane table cases
module zru_link_tb;

  localparam real HALF_NS = 0.444;
  localparam real DRIVE_NS = 0.2;
  localparam int CREDIT_DELAY = 3;
  localparam int TIMEOUT_CYCLES = 3000;
  localparam int CASES = 6;
  localparam string CASE_NAMES [CASES] = '{"a", "b", "c", "d", "e", "f"};
  localparam int CASE_A = 0;
  localparam int CASE_B = 1;
  localparam int CASE_C = 2;
  localparam int CASE_D = 3;
  localparam int CASE_E = 4;
  localparam int CASE_F = 5;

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
    .rs_cv_eot      (1'b0),
    .settings_func  (3'd1),
    .settings_clear (16'hffff),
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
    .rec_eot        (),
    .rec_func       (),
    .rec_clear      (),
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
        expected.push_back('{current_case, rs_cv_id, rs_cv_block, rs_cv_mask, offered_coeff, offered_lost, cycle});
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

  task automatic offer_record(logic [6:0] id, logic [3:0] block, logic [95:0] coeff, bit lost = 1'b0);
    rs_cv_valid = 1'b1;
    rs_cv_id = id;
    rs_cv_block = block;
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
