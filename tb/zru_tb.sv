`timescale 1ns/1ps
// Potosi-ZRU top-level testbench
module zru_tb;

  import zru_pkg::*;
  import zru_model_pkg::*;
  import zru_tb_pkg::*;

  localparam int WORKLOAD_RECORDS = 96;
  localparam int BUSY_LIMIT = 12;
  localparam int RING_SETTLE = 12;
  localparam real RING_HALF_NS = 2.5;
  localparam real RING_DRIVE_NS = 0.5;
  localparam logic [31:0] ZCFG_GREATER_CLEAR_0 = 32'h0000_0004;
  localparam real TIE_RATE = 99.0;
  localparam int SHARE_ROUNDS = 3;
  localparam int SHARE_FILL = 300;
  localparam int SHARE_SKIP = 16;
  localparam int SHARE_WINDOW = 40;
  localparam int SHARE_BOUND = 1;

  // clocks and resets
  real period_ns = 0.888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts out of phase with clk, since the two are asynchronous.
  initial begin
    #1.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ports
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [7:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic rs_pl_valid = 1'b0;
  wire rs_pl_ready;
  logic [6:0] rs_pl_id = '0;
  logic [31:0] rs_pl_z0 = '0;
  logic [31:0] rs_pl_dzdx = '0;
  logic [31:0] rs_pl_dzdy = '0;
  logic rs_cv_valid = 1'b0;
  wire rs_cv_ready;
  logic [6:0] rs_cv_id = '0;
  logic [3:0] rs_cv_block = '0;
  logic [63:0] rs_cv_mask = '0;
  logic rs_cv_eot = 1'b0;
  wire wb_valid;
  logic wb_ready = 1'b1;
  wire [255:0] wb_data;
  wire [3:0] wb_block;
  wire wb_raw;
  wire wb_last;
  logic scan_en = 1'b0;
  logic [ZRU_CHAINS-1:0] scan_in = '0;
  wire [ZRU_CHAINS-1:0] scan_out;

  zru dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .rs_pl_valid(rs_pl_valid),
    .rs_pl_ready(rs_pl_ready),
    .rs_pl_id(rs_pl_id),
    .rs_pl_z0(rs_pl_z0),
    .rs_pl_dzdx(rs_pl_dzdx),
    .rs_pl_dzdy(rs_pl_dzdy),
    .rs_cv_valid(rs_cv_valid),
    .rs_cv_ready(rs_cv_ready),
    .rs_cv_id(rs_cv_id),
    .rs_cv_block(rs_cv_block),
    .rs_cv_mask(rs_cv_mask),
    .rs_cv_eot(rs_cv_eot),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .wb_block(wb_block),
    .wb_raw(wb_raw),
    .wb_last(wb_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test = "workload";
  string case_file = "";
  int seed = 1;
  int lanes = 4;
  int max_errors = 1;
  int errors = 0;
  real limit_ns = 60000.0;

  // models and stimulus
  zru_ring_model ring_model;
  zru_unit_model model;
  zru_scoreboard board;
  zru_traffic traffic;
  zru_generator generator;
  zru_random source;
  zru_random pace;

  // core-side state
  event tick;
  longint cycle = 0;
  bit in_reset = 1'b0;
  int since_release = 0;
  bit pl_shown = 1'b0;
  bit cv_shown = 1'b0;
  int gap_percent = 0;
  int records_accepted = 0;
  int setups_accepted = 0;
  longint last_setup_cycle = -1;
  longint last_record_cycle = -1;
  int leaves_form[BLOCKS];
  bit wb_stalled = 1'b0;
  logic [261:0] wb_held;
  bit pl_stalled = 1'b0;
  bit cv_stalled = 1'b0;
  int tiles_reported = 0;
  bit share_counting = 1'b0;
  int share_seen = 0;
  int share_beats[8];

  typedef enum {WB_ON, WB_OFF, WB_RANDOM, WB_EVERY} wb_mode_t;
  wb_mode_t wb_mode = WB_ON;
  int wb_arg = 0;
  int wb_phase = 0;

  // ring-side state
  typedef struct packed {
    logic valid;
    logic write;
    logic [7:0] addr;
    logic [31:0] data;
  } packet_t;

  typedef enum {BUSY_ZERO, BUSY_ONE, BUSY_EITHER} busy_t;

  event ring_tick;
  longint ring_cycle = 0;
  packet_t ring_queue[$];
  packet_t ring_expect = '0;
  busy_t ring_expect_busy = BUSY_ZERO;
  bit ring_checking = 1'b0;
  bit ring_in_reset = 1'b0;
  int ring_drop = 0;
  int ring_reset_hold = 3;
  bit ring_reset_request = 1'b0;
  int ring_noise = 0;
  bit busy_pending = 1'b0;
  longint busy_write_cycle = 0;
  longint busy_either_until = 0;
  longint busy_hold_until = 0;
  int defaults_index = 0;
  int settle_countdown = -1;
  int ring_packets_checked = 0;

  // stop the run at the first fault unless told otherwise
  task automatic fail(string text);
    errors++;
    $display("[%.3f ns] %s: %s", $realtime, test, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
      $error("%s", text);
      $finish;
    end else begin
      $error("%s", text);
    end
  endtask

  // Core domain

  task automatic lose_core_state();
    model.reset();
    board.drop(model.screen_tile + 1);
    traffic.drop();
    pl_shown = 1'b0;
    cv_shown = 1'b0;
    for (int b = 0; b < BLOCKS; b++)
      leaves_form[b] = -1;
  endtask

  task automatic check_quiet(string when);
    if (rs_pl_ready !== 1'b0 || rs_cv_ready !== 1'b0 || wb_valid !== 1'b0)
      fail($sformatf("cycle %0d: rs_pl_ready %b, rs_cv_ready %b, wb_valid %b %s", cycle, rs_pl_ready, rs_cv_ready,
                     wb_valid, when));
  endtask

  task automatic check_known();
    if ($isunknown({rs_pl_ready, rs_cv_ready, wb_valid}))
      fail($sformatf("cycle %0d: unknown ready or valid after reset (rs_pl_ready %b, rs_cv_ready %b, wb_valid %b)",
                     cycle, rs_pl_ready, rs_cv_ready, wb_valid));
    if (wb_valid === 1'b1 && $isunknown({wb_block, wb_raw, wb_last}))
      fail($sformatf("cycle %0d: unknown wb_block, wb_raw or wb_last with wb_valid", cycle));
  endtask

  // valid held until ready and payload stable while stalled
  task automatic check_held();
    logic [261:0] wb_now;

    wb_now = {wb_data, wb_block, wb_raw, wb_last};
    if (wb_stalled && (wb_valid !== 1'b1 || wb_now !== wb_held))
      fail($sformatf("cycle %0d: writeback beat of block %0d dropped or changed while wb_ready was low", cycle,
                     wb_held[5:2]));
    wb_stalled = wb_valid === 1'b1 && !wb_ready;
    wb_held = wb_now;

    if (pl_stalled && !rs_pl_valid)
      fail($sformatf("cycle %0d: bench dropped rs_pl_valid before rs_pl_ready", cycle));
    if (cv_stalled && !rs_cv_valid)
      fail($sformatf("cycle %0d: bench dropped rs_cv_valid before rs_cv_ready", cycle));
    pl_stalled = rs_pl_valid && rs_pl_ready !== 1'b1;
    cv_stalled = rs_cv_valid && rs_cv_ready !== 1'b1;
  endtask

  task automatic block_done(zru_block_record done);
    board.expect_block(done);
    if (leaves_form[done.block] >= 0) begin
      foreach (done.raw[c])
        if (done.raw[c] != leaves_form[done.block])
          fail($sformatf("case expects block %0d to leave %s, the model gives %s", done.block,
                         leaves_form[done.block] ? "raw" : "compressed", done.raw[c] ? "raw" : "compressed"));
      leaves_form[done.block] = -1;
    end
  endtask

  // transfers that the coming clock edge completes
  task automatic core_monitor();
    bit pl_fire;
    bit cv_fire;
    bit wb_fire;
    zru_block_record done;
    zru_traffic::setup_item_t setup;
    zru_traffic::record_item_t record;
    string text;

    // lose everything in reset; outputs are low once an edge has passed
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        lose_core_state();
      end else begin
        check_quiet("while rst_n is low");
      end
      wb_stalled = 1'b0;
      pl_stalled = 1'b0;
      cv_stalled = 1'b0;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      since_release = 0;

      // the core takes the ring's values before it accepts a record
      ring_model.settle();
    end else begin
      since_release++;
    end
    // The synchronizer releases on the second edge, and the readies are registered behind it.
    if (since_release < 3)
      check_quiet("in the first three cycles after rst_n rises");
    else if (since_release == 3 && rs_pl_ready !== 1'b1)
      fail($sformatf("cycle %0d: rs_pl_ready still low in the fourth cycle after rst_n rises", cycle));
    check_known();
    check_held();

    pl_fire = rs_pl_valid && rs_pl_ready === 1'b1;
    cv_fire = rs_cv_valid && rs_cv_ready === 1'b1;
    wb_fire = wb_valid === 1'b1 && wb_ready;

    // setups and records, in the order the link input takes them
    if (pl_fire || cv_fire) begin
      if (pl_fire)
        setup = traffic.setups[0];
      if (cv_fire)
        record = traffic.records[0];
      done = model.accept(pl_fire, setup.id, setup.plane, cv_fire, record.record);
      if (model.fault != "") begin
        fail($sformatf("cycle %0d: %s", cycle + 1, model.fault));
        model.fault = "";
      end
      if (pl_fire) begin
        traffic.setup_taken();
        pl_shown = 1'b0;
        setups_accepted++;
        last_setup_cycle = cycle + 1;
      end
      if (cv_fire) begin
        traffic.record_taken();
        cv_shown = 1'b0;
        records_accepted++;
        last_record_cycle = cycle + 1;
      end
      if (done != null)
        block_done(done);
    end

    // writeback beats
    if (wb_fire) begin
      if (share_counting) begin
        share_seen++;
        if (share_seen > SHARE_SKIP && share_seen <= SHARE_SKIP + SHARE_WINDOW)
          share_beats[wb_block % 8]++;
      end
      text = board.beat(wb_data, wb_block, wb_raw, wb_last, int'(cycle + 1));
      if (text != "")
        fail(text);
      if (board.tiles_checked != tiles_reported) begin
        tiles_reported = board.tiles_checked;
        $display("[%.3f ns] screen tile %0d checked: %0d blocks, %0d raw so far", $realtime, board.current - 1,
                 board.blocks_checked, board.raw_blocks);
      end
    end
  endtask

  task automatic core_drive();
    zru_traffic::setup_item_t setup;
    zru_traffic::record_item_t record;

    // plane setups
    if (pl_shown && traffic.setups.size() == 0)
      pl_shown = 1'b0;
    if (!pl_shown && traffic.setup_presentable() && !(gap_percent != 0 && pace.chance(gap_percent)))
      pl_shown = 1'b1;
    rs_pl_valid = pl_shown;
    if (pl_shown) begin
      setup = traffic.setups[0];
      rs_pl_id = setup.id;
      rs_pl_z0 = setup.plane.z0;
      rs_pl_dzdx = setup.plane.dzdx;
      rs_pl_dzdy = setup.plane.dzdy;
    end

    // coverage records
    if (cv_shown && traffic.records.size() == 0)
      cv_shown = 1'b0;
    if (!cv_shown && traffic.record_presentable() && !(gap_percent != 0 && pace.chance(gap_percent)))
      cv_shown = 1'b1;
    rs_cv_valid = cv_shown;
    if (cv_shown) begin
      record = traffic.records[0];
      rs_cv_id = record.record.id;
      rs_cv_block = record.record.block;
      rs_cv_mask = record.record.mask;
      rs_cv_eot = record.record.eot;
    end

    // writeback pattern
    wb_phase++;
    case (wb_mode)
      WB_ON: wb_ready = 1'b1;
      WB_OFF: wb_ready = 1'b0;
      WB_RANDOM: wb_ready = pace.chance(wb_arg);
      default: wb_ready = wb_phase % wb_arg == 0;
    endcase
  endtask

  initial begin : core_cycle
    forever begin
      @(negedge clk);
      core_monitor();
      ->tick;
      @(posedge clk);
      cycle++;
      #(period_ns * 0.2);
      core_drive();
    end
  end

  // Ring domain

  task automatic check_ring_out();
    bit late_reset;
    logic [31:0] data;

    if (!ring_checking)
      return;
    if ($isunknown(ring_out_valid))
      fail($sformatf("ring cycle %0d: ring_out_valid unknown", ring_cycle));

    // A reset asserted since the last edge may drop the packet in flight.
    late_reset = !ring_rst_n && !ring_in_reset;
    if (!ring_expect.valid) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring cycle %0d: ring_out_valid high for a dropped or empty slot (addr %02h)", ring_cycle,
                       ring_out_addr));
      return;
    end
    if (late_reset && ring_out_valid === 1'b0)
      return;
    if (ring_out_valid !== 1'b1 || ring_out_write !== ring_expect.write || ring_out_addr !== ring_expect.addr)
      fail($sformatf("ring cycle %0d: packet lost or changed: expected write %b addr %02h, seen valid %b write %b addr %02h",
                     ring_cycle, ring_expect.write, ring_expect.addr, ring_out_valid, ring_out_write, ring_out_addr));

    // busy may read either way while a write crosses
    data = ring_out_data;
    if (!ring_expect.write && ring_expect.addr == ADDR_ZSTAT) begin
      if (data[31:1] !== 31'b0 || $isunknown(data[0]))
        fail($sformatf("ring cycle %0d: ZSTAT read %08h", ring_cycle, data));
      if (ring_expect_busy == BUSY_ONE && data[0] !== 1'b1)
        fail($sformatf("ring cycle %0d: ZSTAT busy clear in the cycle after a ZCFG write", ring_cycle));
      if (ring_expect_busy == BUSY_ZERO && data[0] !== 1'b0)
        fail($sformatf("ring cycle %0d: ZSTAT busy set with no ZCFG write pending for %0d ring cycles", ring_cycle,
                       BUSY_LIMIT));
      if (busy_pending && data[0] === 1'b0) begin
        busy_pending = 1'b0;
        ring_model.settle();
      end
    end else if (data !== ring_expect.data) begin
      fail($sformatf("ring cycle %0d: %s packet to %02h left with data %08h, expected %08h", ring_cycle,
                     ring_expect.write ? "write" : "read", ring_expect.addr, data, ring_expect.data));
    end
    ring_packets_checked++;
  endtask

  task automatic ring_monitor();
    bit dropped;

    check_ring_out();
    ring_checking = 1'b1;

    // reset state at the coming edge
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_model.ring_reset();
        defaults_index = ring_model.history.size() - 1;
        busy_pending = 1'b0;
        settle_countdown = -1;
      end
      ring_drop = 2;
      dropped = 1'b1;
    end else begin
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        settle_countdown = RING_SETTLE;
        busy_either_until = ring_cycle + RING_SETTLE;
      end
      dropped = ring_drop != 0;
      if (ring_drop != 0)
        ring_drop--;
    end

    // defaults reach the core a few cycles after the reset
    if (settle_countdown > 0) begin
      settle_countdown--;
      if (settle_countdown == 0)
        ring_model.settle_from(defaults_index);
    end

    // busy may stay set while the core is in reset
    if (in_reset || !rst_n)
      busy_hold_until = ring_cycle + BUSY_LIMIT;

    // what the packet on ring_in will leave as
    ring_expect = '0;
    ring_expect_busy = BUSY_ZERO;
    if (dropped || ring_in_valid !== 1'b1)
      return;
    ring_expect = {1'b1, ring_in_write, ring_in_addr, ring_in_data};
    if (!ring_in_write) begin
      ring_expect.data = ring_model.read_data(ring_in_addr, ring_in_data, 1'b0);
      if (ring_in_addr == ADDR_ZSTAT) begin
        if (busy_pending && ring_cycle + 1 - busy_write_cycle == 1)
          ring_expect_busy = BUSY_ONE;
        else if (busy_pending && (ring_cycle + 1 - busy_write_cycle <= BUSY_LIMIT || ring_cycle < busy_hold_until))
          ring_expect_busy = BUSY_EITHER;
        else if (!busy_pending && ring_cycle + 1 <= busy_either_until)
          ring_expect_busy = BUSY_EITHER;
      end
    end else if (ring_in_addr == ADDR_ZCFG) begin
      ring_model.write(ring_in_addr, ring_in_data);
      busy_pending = 1'b1;
      busy_write_cycle = ring_cycle + 1;
    end
  endtask

  function automatic packet_t foreign_packet();
    packet_t packet;
    packet.valid = 1'b1;
    packet.write = pace.chance(50);
    packet.addr = 8'(pace.range(0, 255));
    packet.data = pace.word();
    if (packet.addr == ADDR_ZCFG || packet.addr == ADDR_ZSTAT) begin
      packet.write = 1'b0;
      if (pace.chance(50))
        packet.addr = 8'h62;
    end
    return packet;
  endfunction

  task automatic ring_drive();
    packet_t packet;

    packet = '0;
    if (ring_reset_request) begin
      packet = foreign_packet();
    end else if (!ring_rst_n && ring_reset_hold > 1) begin
      ring_reset_hold--;
      packet = foreign_packet();
    end else if (!ring_rst_n && ring_reset_hold == 1) begin
      // release together with the first packet after the reset
      ring_reset_hold = 0;
      ring_rst_n = 1'b1;
      if (ring_queue.size() != 0)
        packet = ring_queue.pop_front();
    end else if (ring_queue.size() != 0) begin
      packet = ring_queue.pop_front();
    end else if (ring_noise != 0 && pace.chance(ring_noise)) begin
      packet = foreign_packet();
    end
    ring_in_valid = packet.valid;
    ring_in_write = packet.write;
    ring_in_addr = packet.addr;
    ring_in_data = packet.data;
  endtask

  initial begin : ring_cycle_loop
    forever begin
      @(negedge ring_clk);
      ring_monitor();
      ->ring_tick;
      @(posedge ring_clk);
      ring_cycle++;
      #(RING_DRIVE_NS);
      ring_drive();

      // assert the ring reset between edges
      if (ring_reset_request) begin
        ring_reset_request = 1'b0;
        #(RING_HALF_NS * 0.8 - RING_DRIVE_NS);
        ring_rst_n = 1'b0;
      end
    end
  end

  // Test steps

  task automatic ring_send(packet_t packet);
    ring_queue.push_back(packet);
    while (ring_queue.size() != 0)
      @(ring_tick);
    repeat (2)
      @(ring_tick);
  endtask

  task automatic ring_write(logic [31:0] value);
    $display("[%.3f ns] ring write ZCFG %08h", $realtime, value);
    ring_send({1'b1, 1'b1, ADDR_ZCFG, value});
  endtask

  // read ZSTAT until busy clears
  task automatic ring_settle();
    for (int attempt = 0; attempt < BUSY_LIMIT; attempt++) begin
      ring_send({1'b1, 1'b0, ADDR_ZSTAT, 32'h0});
      if (!busy_pending)
        return;
    end
    fail($sformatf("ZSTAT busy still set after %0d reads", BUSY_LIMIT));
  endtask

  task automatic wait_links();
    while (!traffic.empty())
      @(tick);
  endtask

  task automatic wait_drained();
    longint since;

    since = cycle;
    while (!traffic.empty() || board.outstanding != 0 || board.in_progress != 0) begin
      @(tick);
      if (cycle - since > 40000)
        fail($sformatf("%0d blocks still outstanding, %0d records queued, after 40000 cycles", board.outstanding,
                       traffic.records.size()));
    end
  endtask

  // release ring_rst_n first, as the power-on order requires
  task automatic start();
    for (int b = 0; b < BLOCKS; b++)
      leaves_form[b] = -1;
    while (!ring_rst_n)
      @(ring_tick);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;

    // the ring node drops packets until its reset has left the synchronizer
    while (ring_drop != 0)
      @(ring_tick);
    $display("[%.3f ns] %s: reset released", $realtime, test);
  endtask

  // keep about one screen tile queued ahead of the links
  task automatic feed(int tiles, int kind);
    for (int t = 0; t < tiles; t++) begin
      while (traffic.records.size() > WORKLOAD_RECORDS)
        @(tick);
      case (kind)
        0: generator.workload_tile(1'b0);
        1: generator.workload_tile(1'b1);
        2: generator.sparse_tile();
        3: generator.random_tile(6);
        4: generator.step_raw_tile();
        default: generator.tie_tile();
      endcase
    end
  endtask

  task automatic wait_records(int count);
    while (records_accepted < count)
      @(tick);
  endtask

  // samples stepped per cycle between two record counts, as a percentage of peak
  task automatic measure(string name, int from, int to, output real rate, output real first_ns);
    longint first;

    wait_records(from);
    first = last_record_cycle;
    first_ns = $realtime;
    wait_records(to);
    rate = 100.0 * (to - from) * SAMPLES / (real'(last_record_cycle - first) * 8 * lanes);
    $display("[%.3f ns] %s window: %0d records in %0d cycles, %.2f%% of peak", $realtime, name, to - from,
             last_record_cycle - first, rate);
  endtask

  // steady-state window between two record counts
  task automatic window(string name, int from, int to, bit throughput);
    real first_ns;
    real rate;

    measure(name, from, to, rate, first_ns);
    $display("FIGURE %s_start_ns %.3f", name, first_ns);
    $display("FIGURE %s_end_ns %.3f", name, $realtime);
    if (throughput) begin
      $display("FIGURE throughput_pct %.2f", rate);
      if (rate < 95.0)
        fail($sformatf("throughput %.2f%% is below the specification's 95%%", rate));
    end
  endtask

  task automatic finish_run();
    wait_drained();
    repeat (100) begin
      @(tick);
      if (wb_valid === 1'b1)
        fail($sformatf("cycle %0d: wb_valid with no block outstanding (block %0d)", cycle, wb_block));
    end
    if (board.blocks_checked == 0)
      fail("no block record was checked");
    $display("[%.3f ns] %s: %0d setups, %0d records, %0d blocks checked (%0d raw) in %0d screen tiles, %0d ring packets",
             $realtime, test, setups_accepted, records_accepted, board.blocks_checked, board.raw_blocks,
             board.tiles_checked, ring_packets_checked);
    $display("[%.3f ns] %s: %0d of %0d beats arrived while another block was half sent", $realtime, test,
             board.interleaved, board.beats_seen);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // rst_n alone, asserted between edges; a setup and a record wait for its release. A ZCFG write can go
  // in during the reset (1) or as rst_n rises (2).
  task automatic core_reset(int hold, logic [31:0] value, int write);
    logic [6:0] id;

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    $display("[%.3f ns] rst_n asserted with %0d blocks outstanding, %0d half sent", $realtime, board.outstanding,
             board.in_progress);
    @(tick);
    id = traffic.new_plane(generator.tangent(0, 35, 21000, 0));
    traffic.record(id, 0, '1, 1'b0, 1'b1);
    if (write == 1)
      ring_write(value);
    repeat (hold)
      @(tick);

    // let the write reach the ring node in the edge before the release
    if (write == 2) begin
      $display("[%.3f ns] ring write ZCFG %08h as rst_n rises", $realtime, value);
      ring_queue.push_back({1'b1, 1'b1, ADDR_ZCFG, value});
      while (ring_queue.size() != 0)
        @(ring_tick);
      @(posedge ring_clk);
    end
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    $display("[%.3f ns] rst_n released with a setup and a record waiting", $realtime);
  endtask

  // the first screen tile after a core reset runs with the ring's values
  task automatic check_first_tile(logic [31:0] value);
    wait_records(records_accepted + 1);
    if (model.setting.size() != 1 || ring_model.history[model.setting[0]] != ring_model.settings_of(value))
      fail($sformatf("the first screen tile after the core reset may not use the ring's %s", settings_text(
                     ring_model.settings_of(value))));
    $display("[%.3f ns] first screen tile after the core reset opened with %s", $realtime, settings_text(
             ring_model.settings_of(value)));
  endtask

  // ring_rst_n alone; a ZCFG write in the first cycle after it must be dropped
  task automatic ring_reset(int hold);
    ring_queue.push_back({1'b1, 1'b1, ADDR_ZCFG, 32'h1234_0003});
    ring_queue.push_back('0);
    ring_queue.push_back({1'b1, 1'b0, ADDR_ZCFG, 32'h5a5a_5a5a});
    ring_queue.push_back({1'b1, 1'b0, ADDR_ZSTAT, 32'h0});
    ring_reset_hold = hold;
    ring_reset_request = 1'b1;
    $display("[%.3f ns] ring reset for %0d ring cycles", $realtime, hold);
    while (ring_queue.size() != 0)
      @(ring_tick);
    repeat (2)
      @(ring_tick);
  endtask

  // Runs

  task automatic run_workload();
    int mark;
    longint first;

    start();
    fork
      feed(20, 0);
      window("full", 3 * WORKLOAD_RECORDS, 17 * WORKLOAD_RECORDS, 1'b1);
    join
    wait_drained();

    // sparse screen tiles, where the writeback port sets the pace
    mark = board.tiles_checked;
    fork
      feed(10, 2);
      begin
        while (board.tiles_checked < mark + 2)
          @(tick);
        first = cycle;
        while (board.tiles_checked < mark + 8)
          @(tick);
        $display("FIGURE sparse_tile_cycles %.1f", real'(cycle - first) / 6.0);
      end
    join
    finish_run();
  endtask

  task automatic run_quarter();
    start();
    fork
      feed(12, 1);
      window("quarter", 3 * WORKLOAD_RECORDS, 10 * WORKLOAD_RECORDS, 1'b0);
    join
    finish_run();
  endtask

  task automatic run_idle();
    logic [6:0] id;

    start();
    feed(3, 0);
    wait_drained();
    repeat (20)
      @(tick);
    $display("FIGURE idle_start_ns %.3f", $realtime);
    repeat (600)
      @(tick);
    $display("FIGURE idle_end_ns %.3f", $realtime);

    // single records after long gaps wake gated tiles and stages
    for (int b = 0; b < BLOCKS; b += 3) begin
      id = traffic.new_plane(generator.tangent(b, 10 * (b % 7), 25000, 0));
      traffic.record(id, b, '1, 1'b0);
      wait_links();
      repeat (150)
        @(tick);
    end
    generator.fill(id);
    wait_drained();
    feed(2, 0);
    finish_run();
  endtask

  task automatic run_core_reset();
    int mark;

    start();
    ring_noise = 20;
    wb_mode = WB_RANDOM;
    wb_arg = 60;
    feed(2, 0);
    ring_write(ZCFG_GREATER_CLEAR_0);
    ring_settle();

    // reset in the middle of a screen tile
    mark = records_accepted;
    feed(3, 0);
    wait_records(mark + WORKLOAD_RECORDS + 40);
    core_reset(10, '0, 0);
    check_first_tile(ZCFG_GREATER_CLEAR_0);
    feed(2, 0);
    wait_drained();

    // reset while blocks are half sent, with a ZCFG write while rst_n is low
    wb_mode = WB_EVERY;
    wb_arg = 3;
    feed(2, 0);
    while (board.in_progress == 0)
      @(tick);
    core_reset(10, 32'h2000_0006, 1);
    check_first_tile(32'h2000_0006);
    ring_settle();
    wb_mode = WB_ON;
    feed(2, 0);
    wait_drained();

    // reset with a ZCFG write as it ends
    feed(1, 0);
    wait_records(records_accepted + 50);
    core_reset(8, 32'hffff_0001, 2);
    check_first_tile(32'hffff_0001);
    ring_settle();
    feed(2, 0);
    finish_run();
  endtask

  task automatic run_ring_reset();
    int mark;

    start();
    ring_noise = 50;
    ring_write(ZCFG_GREATER_CLEAR_0);
    ring_settle();
    fork
      feed(8, 0);
      begin
        wait_records(2 * WORKLOAD_RECORDS + 30);
        mark = records_accepted;
        ring_reset(4);
        if (records_accepted == mark)
          fail("no record was accepted while the ring was in reset");
      end
    join
    wait_drained();
    if (board.floor < defaults_index)
      fail("the ring's defaults never reached a screen tile after the ring reset");

    // the ring works normally afterwards
    ring_write(32'h8000_0003);
    ring_settle();
    feed(2, 0);
    finish_run();
  endtask

  task automatic run_backpressure();
    int beats;

    start();
    wb_mode = WB_EVERY;
    wb_arg = 3;
    feed(3, 0);
    wait_drained();

    // long stall with records still arriving
    wb_mode = WB_OFF;
    feed(3, 0);
    repeat (600)
      @(tick);
    wb_mode = WB_ON;
    wait_drained();

    wb_mode = WB_RANDOM;
    wb_arg = 30;
    feed(3, 0);
    wait_drained();
    wb_mode = WB_EVERY;
    wb_arg = 7;
    feed(2, 0);
    wait_drained();

    // stall as the last words of a screen tile reach the buffers, so credits come back to idle tiles
    wb_mode = WB_ON;
    beats = board.beats_seen;
    feed(1, 2);
    while (board.beats_seen < beats + 44)
      @(tick);
    wb_mode = WB_OFF;
    repeat (400)
      @(tick);
    wb_mode = WB_ON;
    wait_drained();
    repeat (300)
      @(tick);
    feed(3, 2);
    finish_run();
  endtask

  // Evaluators on rounding steps under the compare function always, then ties under less or equal and greater
  // or equal at full rate. A tie record is never held for a fifth-plane decision, so the tiles keep peak rate.
  task automatic run_rounding();
    logic [2:0] functions[2] = '{FUNC_LEQUAL, FUNC_GEQUAL};
    logic [15:0] clears[2] = '{16'hffff, 16'h0000};
    int mark;
    real rate;
    real first_ns;
    real ceiling;

    // A compressed record takes 64/lanes steps, rounded up, so only four lanes reach 100% of peak.
    ceiling = 100.0 * SAMPLES / (lanes * ((SAMPLES + lanes - 1) / lanes));

    start();
    ring_write({16'h8000, 13'b0, FUNC_ALWAYS});
    ring_settle();
    feed(8, 4);
    wait_drained();

    foreach (functions[f]) begin
      ring_write({clears[f], 13'b0, functions[f]});
      ring_settle();
      mark = records_accepted;
      fork
        feed(4, 5);
        measure($sformatf("tie %s", settings_text(ring_model.settings_of({clears[f], 13'b0, functions[f]}))),
                mark + 128, mark + 512, rate, first_ns);
      join
      if (rate < TIE_RATE * ceiling / 100.0)
        fail($sformatf("tie records stepped at %.2f%% of peak, below %.1f%% of the %.2f%% that %0d lanes allow, so a tile waited without a fifth plane",
                       rate, TIE_RATE, ceiling, lanes));
      wait_drained();
    end
    finish_run();
  endtask

  // Every tile's drain buffer fills while wb_ready is low, then each tile's beats on the port are counted over
  // a window that starts once the beats held in the writeback stages have left and ends while every tile still
  // has beats to send.
  task automatic run_share();
    int expected;
    string counts;

    start();
    expected = SHARE_WINDOW / 8;
    for (int round = 0; round < SHARE_ROUNDS; round++) begin
      wb_mode = WB_OFF;
      for (int b = 0; b < BLOCKS; b++)
        leaves_form[b] = 1;
      generator.raw_tile();
      wait_links();
      repeat (SHARE_FILL)
        @(tick);

      // count the beats of each tile
      foreach (share_beats[t])
        share_beats[t] = 0;
      share_seen = 0;
      share_counting = 1'b1;
      wb_mode = WB_ON;
      while (share_seen < SHARE_SKIP + SHARE_WINDOW)
        @(tick);
      share_counting = 1'b0;

      counts = "";
      foreach (share_beats[t])
        counts = {counts, $sformatf(" %0d", share_beats[t])};
      $display("[%.3f ns] share round %0d: beats %0d to %0d by tile:%s", $realtime, round, SHARE_SKIP + 1,
               SHARE_SKIP + SHARE_WINDOW, counts);
      foreach (share_beats[t])
        if (share_beats[t] < expected - SHARE_BOUND || share_beats[t] > expected + SHARE_BOUND)
          fail($sformatf("tile %0d sent %0d of %0d beats, off its even share of %0d by more than %0d", t,
                         share_beats[t], SHARE_WINDOW, expected, SHARE_BOUND));
      wait_drained();
    end
    finish_run();
  endtask

  task automatic run_random();
    logic [31:0] value;

    start();
    gap_percent = 15;
    ring_noise = 30;
    for (int t = 0; t < 12; t++) begin
      case (pace.range(0, 3))
        0: wb_mode = WB_ON;
        1: begin
          wb_mode = WB_RANDOM;
          wb_arg = pace.range(20, 90);
        end
        2: begin
          wb_mode = WB_EVERY;
          wb_arg = pace.range(2, 6);
        end
        default: wb_mode = WB_ON;
      endcase
      if (source.chance(35)) begin
        value = {source.chance(30) ? 16'hffff : 16'(source.range(0, 65535)), 13'b0,
                 3'(source.range(0, 7))};
        ring_write(value);
        if (source.chance(50))
          ring_settle();
      end
      feed(1, 3);
    end
    finish_run();
  endtask

  `include "zru_case_reader.svh"

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    ring_model = new();
    model = new(ring_model);
    board = new();
    traffic = new();
    source = new(seed);
    generator = new(source, traffic);
    pace = new(seed + 1000);
    $display("[%.3f ns] test %s, seed %0d, %0d lanes, clk %.3f ns", $realtime, test, seed, lanes, period_ns);

    case (test)
      "workload": run_workload();
      "quarter": run_quarter();
      "idle": run_idle();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "hazards": run_cases("tests/cases/hazards.txt");
      "carries": run_cases("tests/cases/carries.txt");
      "share": run_share();
      "random": run_random();
      "rounding": run_rounding();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

  // watchdog
  initial begin : watchdog
    #1;
    #(limit_ns);
    fail($sformatf("watchdog: no verdict after %.0f ns (%0d records, %0d blocks checked)", limit_ns, records_accepted,
                   board.blocks_checked));
    $display("BENCH FAIL %s", test);
    $finish;
  end

endmodule
