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
  localparam logic [31:0] ZSTAT_CLEAR = 32'h0000_0002;
  localparam logic [31:0] PROBE_ZERO = 32'h7e57_0000;
  localparam logic [31:0] PROBE_ONE = 32'h7e57_0001;
  localparam logic [31:0] STREAM_READ = 32'h7e57_0002;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam int SHIFT_CYCLES = 300;
  localparam int SYNC_STAGES = 2;
  localparam int CORE_READY_CYCLES = 16;
  localparam int SETTINGS_FIRST = 35;
  localparam int SETTINGS_LAST = 45;

  // clocks and resets
  real period_ns = 0.888;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit shift_clocks = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(shift_clocks ? SHIFT_HALF_NS : period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts out of phase with clk, since the two are asynchronous.
  initial begin
    #1.3;
    forever #(shift_clocks ? SHIFT_HALF_NS : RING_HALF_NS) ring_clk = ~ring_clk;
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
  int seeds = 1;
  int lanes = 4;
  int max_errors = 1;
  int errors = 0;
  real limit_ns = 60000.0;
  string then_list;
  string then_tests[$];
  bit reuse_check = 1'b0;

  // models and stimulus
  zru_ring_model ring_model;
  zru_unit_model model;
  zru_reuse_model reuse;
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
  longint previous_record_cycle = -1;
  int leaves_form[BLOCKS];
  bit wb_stalled = 1'b0;
  logic [261:0] wb_held;
  bit pl_stalled = 1'b0;
  bit cv_stalled = 1'b0;
  int tiles_reported = 0;
  bit share_counting = 1'b0;
  int share_order[$];
  bit monitors_off = 1'b0;
  bit ready_window = 1'b0;
  int settings_ready = -1;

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

  // reuse bit checks
  zru_reuse_model::level_t ring_expect_reuse = zru_reuse_model::REUSE_ZERO;
  int ring_expect_want = -1;
  bit ring_expect_stream = 1'b0;
  bit reuse_reset_open = 1'b0;
  bit reuse_reads = 1'b0;
  int reuse_polls = 0;
  real reuse_deadlines[$];
  int reuse_checked[3] = '{0, 0, 0};
  int reuse_deadline_reads = 0;
  bit clear_stream = 1'b0;
  bit stream_clears[longint];
  longint stream_target = -1;
  longint stream_clear_at = -1;
  longint stream_ignore_until = -1;
  longint stream_report = -1;
  longint stream_period = 0;
  int stream_reads = 0;
  int stream_located = 0;
  int stream_hits = 0;
  zru_random reuse_pace;
  bit release_record_valid = 1'b0;
  record_t release_record;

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

  // Count from the edge at which the core reset leaves its synchronizer, the second after rst_n rises. A ready
  // sampled high here rose at the edge that opened this cycle.
  task automatic check_settings_window();
    int after;

    after = since_release - SYNC_STAGES;
    if (settings_ready < 0 && rs_cv_ready === 1'b1) begin
      settings_ready = after;
      $display("[%.3f ns] rs_cv_ready rose %0d cycles after the core reset left its synchronizer", $realtime, after);
      if (after < SETTINGS_FIRST)
        fail($sformatf("cycle %0d: rs_cv_ready rose %0d cycles after the core reset left its synchronizer, before the settings can be valid (%0d)",
                       cycle, after, SETTINGS_FIRST));
    end else if (settings_ready < 0 && after == SETTINGS_LAST) begin
      fail($sformatf("cycle %0d: rs_cv_ready still low %0d cycles after the core reset left its synchronizer",
                     cycle, after));
    end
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
    int screen_tile;

    if (monitors_off)
      return;

    // lose everything in reset; outputs are low once an edge has passed
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        lose_core_state();
        reuse.core_reset($realtime);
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
      settings_ready = -1;

      // the core takes the ring's values before it accepts a record
      ring_model.settle();
      if (!busy_pending)
        reuse.enable_settled(ring_model.reuse_enable(), $realtime);
    end else begin
      since_release++;
    end
    // The synchronizer releases on the second edge, and the readies are registered behind it.
    if (since_release < 3)
      check_quiet("in the first three cycles after rst_n rises");
    else if (since_release == 3 && rs_pl_ready !== 1'b1)
      fail($sformatf("cycle %0d: rs_pl_ready still low in the fourth cycle after rst_n rises", cycle));
    if (ready_window)
      check_settings_window();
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
      if (cv_fire && model.last_reuse != 0)
        reuse.accept(model.screen_tile * BLOCKS + record.record.block, model.last_reuse == 2, $realtime);
      if (cv_fire) begin
        traffic.record_taken();
        cv_shown = 1'b0;
        records_accepted++;
        previous_record_cycle = last_record_cycle;
        last_record_cycle = cycle + 1;
      end
      if (done != null)
        block_done(done);
    end

    // writeback beats
    if (wb_fire) begin
      if (share_counting)
        share_order.push_back(wb_block % 8);
      screen_tile = board.current;
      text = board.beat(wb_data, wb_block, wb_raw, wb_last, int'(cycle + 1));
      if (text != "")
        fail(text);
      else if (wb_last)
        block_left(screen_tile * BLOCKS + int'(wb_block));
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

  // reuse bit of a ZSTAT read against the model
  task automatic check_reuse(logic seen);
    reuse_checked[int'(ring_expect_reuse)]++;
    if (ring_expect_want >= 0 && ring_expect_reuse != zru_reuse_model::level_t'(ring_expect_want))
      fail($sformatf("ring cycle %0d: the case expects ZSTAT bit 1 to read %0d, the model gives %s", ring_cycle,
                     ring_expect_want, zru_reuse_model::level_text(ring_expect_reuse)));
    if (ring_expect_reuse == zru_reuse_model::REUSE_ZERO && seen !== 1'b0)
      fail($sformatf("ring cycle %0d: ZSTAT reuse bit set with no mismatch that may have reached it", ring_cycle));
    if (ring_expect_reuse == zru_reuse_model::REUSE_ONE && seen !== 1'b1)
      fail($sformatf("ring cycle %0d: ZSTAT reuse bit clear, though a mismatch must be in it", ring_cycle));
    if (ring_expect_stream)
      stream_result(ring_cycle, seen);
  endtask

  // last beat of a block, whose reports must be in ZSTAT 16 ring cycles later
  task automatic block_left(int key);
    reuse.block_left(key, $realtime + period_ns / 2.0);
    if (reuse_reads)
      reuse_deadlines.push_back($realtime + period_ns / 2.0 + zru_reuse_model::REPORT_CYCLES * 2.0 * RING_HALF_NS);
  endtask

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
      if (data[31:2] !== 30'b0 || $isunknown(data[1:0]))
        fail($sformatf("ring cycle %0d: ZSTAT read %08h", ring_cycle, data));
      check_reuse(data[1]);
      if (ring_expect_busy == BUSY_ONE && data[0] !== 1'b1)
        fail($sformatf("ring cycle %0d: ZSTAT busy clear in the cycle after a ZCFG write", ring_cycle));
      if (ring_expect_busy == BUSY_ZERO && data[0] !== 1'b0)
        fail($sformatf("ring cycle %0d: ZSTAT busy set with no ZCFG write pending for %0d ring cycles", ring_cycle,
                       BUSY_LIMIT));
      if (busy_pending && data[0] === 1'b0) begin
        busy_pending = 1'b0;
        ring_model.settle();
        reuse.enable_settled(ring_model.reuse_enable(), $realtime);
      end
    end else if (data !== ring_expect.data) begin
      fail($sformatf("ring cycle %0d: %s packet to %02h left with data %08h, expected %08h", ring_cycle,
                     ring_expect.write ? "write" : "read", ring_expect.addr, data, ring_expect.data));
    end
    ring_packets_checked++;
  endtask

  task automatic ring_monitor();
    bit dropped;

    if (monitors_off) begin
      ring_checking = 1'b0;
      return;
    end
    check_ring_out();
    ring_checking = 1'b1;

    // reset state at the coming edge
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_model.ring_reset();
        reuse.ring_reset_start($realtime);
        reuse_reset_open = 1'b1;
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

    // the node handles packets again with the reuse bit clear
    if (!dropped && reuse_reset_open) begin
      reuse_reset_open = 1'b0;
      reuse.ring_reset_end($realtime + RING_HALF_NS);
    end

    // defaults reach the core a few cycles after the reset
    if (settle_countdown > 0) begin
      settle_countdown--;
      if (settle_countdown == 0) begin
        ring_model.settle_from(defaults_index);
        if (!busy_pending)
          reuse.enable_settled(ring_model.reuse_enable(), $realtime);
      end
    end

    // busy may stay set while the core is in reset
    if (in_reset || !rst_n)
      busy_hold_until = ring_cycle + BUSY_LIMIT;

    // what the packet on ring_in will leave as
    ring_expect = '0;
    ring_expect_busy = BUSY_ZERO;
    ring_expect_reuse = zru_reuse_model::REUSE_ZERO;
    ring_expect_want = -1;
    ring_expect_stream = 1'b0;
    if (dropped || ring_in_valid !== 1'b1)
      return;
    ring_expect = {1'b1, ring_in_write, ring_in_addr, ring_in_data};
    if (!ring_in_write) begin
      ring_expect.data = ring_model.read_data(ring_in_addr, ring_in_data, 1'b0);
      if (ring_in_addr == ADDR_ZSTAT) begin
        ring_expect_reuse = reuse.predict($realtime + RING_HALF_NS);
        if (ring_in_data == PROBE_ZERO || ring_in_data == PROBE_ONE)
          ring_expect_want = int'(ring_in_data[0]);
        ring_expect_stream = ring_in_data == STREAM_READ;
        if (busy_pending && ring_cycle + 1 - busy_write_cycle == 1)
          ring_expect_busy = BUSY_ONE;
        else if (busy_pending && (ring_cycle + 1 - busy_write_cycle <= BUSY_LIMIT || ring_cycle < busy_hold_until))
          ring_expect_busy = BUSY_EITHER;
        else if (!busy_pending && ring_cycle + 1 <= busy_either_until)
          ring_expect_busy = BUSY_EITHER;
      end
    end else if (ring_in_addr == ADDR_ZCFG) begin
      ring_model.write(ring_in_addr, ring_in_data);
      reuse.enable_written(ring_in_data[3], $realtime);
      busy_pending = 1'b1;
      busy_write_cycle = ring_cycle + 1;
    end else if (ring_in_addr == ADDR_ZSTAT && ring_in_data[1]) begin
      reuse.clear($realtime + RING_HALF_NS);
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

  // a block whose report must be in ZSTAT by the coming ring edge
  function automatic bit reuse_read_due();
    real edge_time;
    bit due;

    edge_time = $realtime - RING_DRIVE_NS + 2.0 * RING_HALF_NS;
    due = 1'b0;
    while (reuse_reads && ring_drop == 0 && reuse_deadlines.size() != 0 && reuse_deadlines[0] < edge_time) begin
      void'(reuse_deadlines.pop_front());
      due = 1'b1;
    end
    return due;
  endfunction

  // ZSTAT read in every ring cycle, but a clear after each report seen and one where the next report is due
  function automatic packet_t stream_packet(longint edge_index);
    stream_clears[edge_index] = edge_index == stream_target || edge_index == stream_clear_at;
    if (stream_clears[edge_index])
      return {1'b1, 1'b1, ADDR_ZSTAT, ZSTAT_CLEAR};
    stream_reads++;
    return {1'b1, 1'b0, ADDR_ZSTAT, STREAM_READ};
  endfunction

  // A read that sees the bit rise places the report in the cycle before it. A read that follows a clear and
  // sees the bit shows a report that came in the clear's own cycle.
  task automatic stream_result(longint read_edge, logic seen);
    if (read_edge <= stream_ignore_until)
      return;
    if (seen === 1'b1) begin
      if (stream_clears.exists(read_edge - 1) && stream_clears[read_edge - 1])
        stream_hits++;
      if (stream_report >= 0)
        stream_period = read_edge - 1 - stream_report;
      stream_report = read_edge - 1;
      stream_located++;

      // clear at the first cycle still to be driven, and aim a clear at the next report
      stream_clear_at = read_edge + 2;
      stream_ignore_until = read_edge + 2;
      stream_target = -1;
      if (stream_period > 2) begin
        stream_target = stream_report + stream_period;
        while (stream_target <= read_edge + 1)
          stream_target += stream_period;
      end
    end else if (read_edge - 1 == stream_target) begin
      stream_target = -1;
    end
  endtask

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
      if (release_record_valid) begin
        release_record_valid = 1'b0;
        traffic.record(release_record.id, int'(release_record.block), release_record.mask, release_record.eot);
      end
    end else if (reuse_read_due()) begin
      packet = {1'b1, 1'b0, ADDR_ZSTAT, 32'h0};
      reuse_deadline_reads++;
    end else if (ring_queue.size() != 0) begin
      packet = ring_queue.pop_front();
    end else if (clear_stream) begin
      packet = stream_packet(ring_cycle + 1);
    end else if (reuse_polls != 0 && reuse_pace.chance(reuse_polls)) begin
      packet = {1'b1, 1'b0, ADDR_ZSTAT, 32'h0};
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
    if (then_tests.size() == 0) begin
      if (errors != 0) begin
        $display("BENCH FAIL %s: %0d errors", test, errors);
        $finish;
      end
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Tests that follow the first in the same run (+then=a,b), so that the
  // reset cases share one entry of the bench's run list
  task automatic split_tests(string list);
    int from;
    from = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > from)
          then_tests.push_back(list.substr(from, index - 1));
        from = index + 1;
      end
    end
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
  task automatic ring_reset(int hold, packet_t first = {1'b1, 1'b1, ADDR_ZCFG, 32'h1234_0003},
                            logic [31:0] zstat_data = 32'h0);
    ring_queue.push_back(first);
    ring_queue.push_back('0);
    ring_queue.push_back({1'b1, 1'b0, ADDR_ZCFG, 32'h5a5a_5a5a});
    ring_queue.push_back({1'b1, 1'b0, ADDR_ZSTAT, zstat_data});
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

    // enable the reuse check first if +reuse_check is given
    if (reuse_check)
      reuse_enable(1'b1);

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

  // Every tile's drain buffer fills while wb_ready is low, then the tile of each beat on the port is noted. Every
  // window of 8*k beats from beat SHARE_SKIP + 1 to the end of the span, while every tile still has beats to send,
  // must hold k beats of each tile, give or take SHARE_BOUND.
  task automatic run_share();
    string order;
    int count[8];
    int worst;

    start();
    for (int round = 0; round < SHARE_ROUNDS; round++) begin
      wb_mode = WB_OFF;
      for (int b = 0; b < BLOCKS; b++)
        leaves_form[b] = 1;
      generator.raw_tile();
      wait_links();
      repeat (SHARE_FILL)
        @(tick);

      // note the tile of each beat
      share_order.delete();
      share_counting = 1'b1;
      wb_mode = WB_ON;
      while (share_order.size() < SHARE_SKIP + SHARE_WINDOW)
        @(tick);
      share_counting = 1'b0;
      order = "";
      foreach (share_order[i])
        order = {order, $sformatf("%0d", share_order[i])};
      $display("[%.3f ns] share round %0d: tiles of beats 1 to %0d: %s", $realtime, round, share_order.size(), order);

      // count every window of 8*k beats in the span
      worst = 0;
      for (int length = 8; length <= SHARE_WINDOW; length += 8) begin
        for (int first = SHARE_SKIP; first + length <= SHARE_SKIP + SHARE_WINDOW; first++) begin
          foreach (count[t])
            count[t] = 0;
          for (int i = first; i < first + length; i++)
            count[share_order[i]]++;
          foreach (count[t]) begin
            if (count[t] - length / 8 > worst)
              worst = count[t] - length / 8;
            if (length / 8 - count[t] > worst)
              worst = length / 8 - count[t];
            if (count[t] < length / 8 - SHARE_BOUND || count[t] > length / 8 + SHARE_BOUND)
              fail($sformatf("tile %0d sent %0d of beats %0d to %0d, off its even share of %0d by more than %0d", t,
                             count[t], first + 1, first + length, length / 8, SHARE_BOUND));
          end
        end
      end
      $display("[%.3f ns] share round %0d: every window of 8 to %0d beats from beat %0d on is within %0d beat of the even share",
               $realtime, round, SHARE_WINDOW, SHARE_SKIP + 1, worst);
      wait_drained();
    end
    finish_run();
  endtask

  // Both resets as at power-on, and the stimulus of seed NEXT, so that it runs as it would alone
  task automatic next_seed(int next);
    wait_drained();
    repeat (100) begin
      @(tick);
      if (wb_valid === 1'b1)
        fail($sformatf("cycle %0d: wb_valid with no block outstanding (block %0d)", cycle, wb_block));
    end
    $display("[%.3f ns] %s seed %0d: %0d setups, %0d records, %0d blocks checked (%0d raw) in %0d screen tiles so far",
             $realtime, test, next - 1, setups_accepted, records_accepted, board.blocks_checked, board.raw_blocks,
             board.tiles_checked);
    gap_percent = 0;
    ring_noise = 0;
    wb_mode = WB_ON;
    while (ring_queue.size() != 0)
      @(ring_tick);

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_reset_hold = 3;
    ring_reset_request = 1'b1;
    @(negedge ring_rst_n);
    source = new(next);
    pace = new(next + 1000);
    traffic = new();
    generator = new(source, traffic);
    $display("[%.3f ns] %s: seed %0d from both resets", $realtime, test, next);
    start();
  endtask

  task automatic run_random();
    int checked;

    start();
    for (int run = 0; run < seeds; run++) begin
      if (run != 0) begin
        if (board.blocks_checked == checked)
          fail($sformatf("no block record was checked with seed %0d", seed + run - 1));
        next_seed(seed + run);
      end
      checked = board.blocks_checked;
      random_tiles();
    end
    if (seeds > 1 && board.blocks_checked == checked)
      fail($sformatf("no block record was checked with seed %0d", seed + seeds - 1));
    finish_run();
  endtask

  task automatic random_tiles();
    logic [31:0] value;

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
  endtask

  `include "zru_case_reader.svh"
  `include "zru_reuse_run.svh"
  `include "zru_reset_runs.svh"
  `include "zru_scan_run.svh"

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    reuse_check = $test$plusargs("reuse_check");
    if ($value$plusargs("then=%s", then_list))
      split_tests(then_list);
    ring_model = new();
    model = new(ring_model);
    reuse = new(2.0 * RING_HALF_NS);
    reuse_pace = new(seed + 2000);
    board = new();
    traffic = new();
    source = new(seed);
    generator = new(source, traffic);
    pace = new(seed + 1000);
    $display("[%.3f ns] test %s, seed %0d, %0d lanes, clk %.3f ns", $realtime, test, seed, lanes, period_ns);

    run_test(test);
    while (then_tests.size() != 0) begin
      test = then_tests.pop_front();
      $display("[%.3f ns] test %s follows", $realtime, test);
      run_test(test);
    end
  end

  task automatic run_test(string name);
    case (name)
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
      "reuse": run_reuse();
      "close_resets": run_close_resets();
      "reset_write_sweep": run_reset_write_sweep();
      "reset_gap_sweep": run_reset_gap_sweep();
      "reset_fall": run_reset_fall();
      "scan_shift": run_scan_shift();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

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
