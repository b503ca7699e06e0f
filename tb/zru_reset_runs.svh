// Core reset runs

  localparam logic [31:0] CLOSE_OLD = 32'hd3e9_0003;
  localparam logic [31:0] CLOSE_NEW = 32'h3d97_0000;
  localparam logic [63:0] HALF_MASK = 64'h0000_0000_ffff_ffff;
  localparam logic [6:0] RESET_ID = 7'd3;
  localparam int FALL_OFFSETS_PS[6] = '{184, 20, 100, 300, 500, 700};
  localparam int FALL_HOLD = 4;

  // rst_n low over HOLD clk edges, falling 0.3 and rising 0.2 of a cycle after an edge
  task automatic core_pulse(int hold);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (hold)
      @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  // One setup and an end of tile in every block. The records cover half of each block, so that the clear value
  // shows in every block record under any compare function.
  task automatic reset_tile();
    traffic.setup(RESET_ID, flat_plane(16'h8000));
    for (int b = 0; b < BLOCKS; b++)
      traffic.record(RESET_ID, b, HALF_MASK, 1'b1);
  endtask

  // A packet queued at a ring tick is driven after the next ring edge and taken at the one after that, three
  // half periods on. Queue the write so that it is taken at the ring edge nearest TARGET_NS.
  task automatic ring_write_near(real target_ns, logic [31:0] value, output real taken_ns);
    @(ring_tick);
    while ($realtime + 3.0 * RING_HALF_NS < target_ns - RING_HALF_NS)
      @(ring_tick);
    ring_queue.push_back({1'b1, 1'b1, ADDR_ZCFG, value});
    taken_ns = $realtime + 3.0 * RING_HALF_NS;
    while (ring_queue.size() != 0)
      @(ring_tick);
    @(ring_tick);
  endtask

  // queue a ZCFG write at ring edge RING_EDGE - 1 from now, so that ring edge RING_EDGE takes it
  task automatic ring_write_edge(int ring_edge, logic [31:0] value);
    repeat (ring_edge - 1)
      @(posedge ring_clk);
    ring_queue.push_back({1'b1, 1'b1, ADDR_ZCFG, value});
    while (ring_queue.size() != 0)
      @(ring_tick);
    @(ring_tick);
  endtask

  // The screen tile after TILES must have used the ring model's setting INDEX or a later one. The scoreboard
  // keeps the settings that all of the tile's blocks agree with, and its floor is the oldest of them.
  task automatic check_pair(int index, int tiles, string when);
    wait_drained();
    if (board.tiles_checked != tiles + 1)
      fail($sformatf("%0d screen tiles checked after %s, expected one", board.tiles_checked - tiles, when));
    else if (board.floor < index)
      fail($sformatf("the first screen tile after %s ran with %s, not with %s, which ZCFG held when the core became ready",
                     when, settings_text(ring_model.history[board.floor]), settings_text(ring_model.history[index])));
    else
      $display("[%.3f ns] first screen tile after %s ran with %s", $realtime, when,
               settings_text(ring_model.history[board.floor]));
  endtask

  task automatic run_close_resets();
    int tiles;
    int index;
    real rise_ns;
    real taken_ns;
    real ready_ns;

    ready_window = 1'b1;
    start();
    ring_write(CLOSE_OLD);
    ring_settle();
    feed(1, 0);
    wait_drained();
    repeat (20)
      @(tick);
    tiles = board.tiles_checked;

    // two core resets, 30 cycles apart
    $display("[%.3f ns] core reset of 4 cycles, idle with ZCFG %08h", $realtime, CLOSE_OLD);
    core_pulse(4);
    repeat (29)
      @(posedge clk);
    fork
      core_pulse(3);
      begin
        @(negedge rst_n);
        $display("[%.3f ns] second core reset of 3 cycles", $realtime);
        repeat (2)
          @(tick);
        reset_tile();
      end
      begin
        @(negedge rst_n);
        rise_ns = $realtime + 2.9 * period_ns;
        ring_write_near(rise_ns + 11.0 * period_ns, CLOSE_NEW, taken_ns);
      end
    join
    index = ring_model.history.size() - 1;

    // the write must fall between the second release and the core's ready
    ready_ns = rise_ns - 0.2 * period_ns + (SYNC_STAGES + CORE_READY_CYCLES) * period_ns;
    $display("[%.3f ns] ZCFG %08h taken %.1f cycles after rst_n rose, %.1f cycles before the core became ready",
             $realtime, CLOSE_NEW, (taken_ns - rise_ns) / period_ns, (ready_ns - taken_ns) / period_ns);
    if (taken_ns <= rise_ns || taken_ns >= ready_ns)
      fail("the ZCFG write was not taken between the release and the core's ready");

    check_pair(index, tiles, "two close core resets");
    feed(1, 0);
    finish_run();
  endtask

  // short core resets with a ZCFG write at one of the first three ring edges after rst_n falls
  task automatic run_reset_write_sweep();
    int tiles;
    int step;
    logic [31:0] value;
    string when;

    ready_window = 1'b1;
    start();
    step = 0;
    for (int hold = 2; hold <= 5; hold++) begin
      for (int ring_edge = 1; ring_edge <= 3; ring_edge++) begin
        value = {16'h1000 + 16'(step) * 16'h0b07, 13'b0, 3'(step % 8)};
        step++;
        wait_drained();
        repeat (20)
          @(tick);
        tiles = board.tiles_checked;
        when = $sformatf("a core reset of %0d cycles with ZCFG %08h at ring edge %0d", hold, value, ring_edge);
        $display("[%.3f ns] %s", $realtime, when);

        // The fall comes 1.8 to 2.7 ns after a ring edge, so that this edge drives the packet of ring edge 1.
        @(posedge ring_clk);
        if (ring_edge == 1)
          ring_queue.push_back({1'b1, 1'b1, ADDR_ZCFG, value});
        #1.5;
        fork
          core_pulse(hold);
          begin
            @(negedge rst_n);
            repeat (2)
              @(tick);
            reset_tile();
          end
          begin
            @(negedge rst_n);
            if (ring_edge > 1)
              ring_write_edge(ring_edge, value);
            while (ring_queue.size() != 0)
              @(ring_tick);
            @(ring_tick);
          end
        join
        check_pair(ring_model.history.size() - 1, tiles, when);
      end
    end
    finish_run();
  endtask

  // two core resets with no ring traffic, the second GAP cycles after the first rises
  task automatic run_reset_gap_sweep();
    int tiles;
    int index;
    logic [31:0] value;
    string when;

    ready_window = 1'b1;
    start();
    for (int gap = 22; gap <= 45; gap++) begin
      value = {16'h2000 + 16'(gap) * 16'h0611, 13'b0, 3'(gap % 8)};
      ring_write(value);
      ring_settle();
      index = ring_model.history.size() - 1;
      wait_drained();
      repeat (20)
        @(tick);
      tiles = board.tiles_checked;
      when = $sformatf("two core resets %0d cycles apart with ZCFG %08h", gap, value);
      $display("[%.3f ns] %s", $realtime, when);

      core_pulse(4);
      repeat (gap - 1)
        @(posedge clk);
      fork
        core_pulse(3);
        begin
          @(negedge rst_n);
          repeat (2)
            @(tick);
          reset_tile();
        end
      join
      check_pair(index, tiles, when);
    end
    finish_run();
  endtask

  // Drop rst_n OFFSET_PS before the edge of a cycle in which a setup, a record and a beat would all transfer. The
  // fall can come after the monitor's sample, so each edge is sampled 1 ps before it instead.
  task automatic fall_in_transfer(int offset_ps);
    int waited;
    int edge_count;
    int errors_before;
    logic [6:0] known;

    // offer a setup and a record of a known ID while blocks leave on wb_
    waited = 0;
    known = 7'(traffic.next_id + 127);
    forever begin
      @(posedge clk);
      #(period_ns * 0.2 + 0.001);
      if (rs_pl_valid && rs_cv_valid && rs_pl_ready === 1'b1 && rs_cv_ready === 1'b1 && wb_valid === 1'b1 && wb_ready)
        break;
      if (traffic.empty() && wb_valid === 1'b1) begin
        void'(traffic.new_plane(generator.tangent(0, 20, 30000, 0)));
        traffic.record(known, 0, '1, 1'b0);
      end
      waited++;
      if (waited > 20000) begin
        fail("no cycle with a setup, a record and a beat on the links in 20000 cycles");
        return;
      end
    end

    #(period_ns * 0.8 - 0.001 - offset_ps / 1000.0);
    errors_before = errors;
    rst_n = 1'b0;
    $display("[%.3f ns] rst_n falls %0d ps before a clk edge, with a setup, a record and a beat on the links", $realtime,
             offset_ps);

    // every edge until the reset has left the synchronizer, two after rst_n rises
    fork
      begin
        #(offset_ps / 1000.0 - 0.001);
        for (edge_count = 1; edge_count <= FALL_HOLD + SYNC_STAGES; edge_count++) begin
          if (rs_pl_ready !== 1'b0 || rs_cv_ready !== 1'b0 || wb_valid !== 1'b0)
            fail($sformatf("cycle %0d: rs_pl_ready %b, rs_cv_ready %b, wb_valid %b at clk edge %0d after rst_n fell %0d ps before an edge",
                           cycle + 1, rs_pl_ready, rs_cv_ready, wb_valid, edge_count, offset_ps));
          #(period_ns);
        end
      end
      begin
        repeat (FALL_HOLD)
          @(posedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b1;
      end
    join
    if (errors == errors_before)
      $display("[%.3f ns] no transfer at the %0d clk edges from the fall of rst_n", $realtime, FALL_HOLD + SYNC_STAGES);
  endtask

  task automatic run_reset_fall();
    start();
    foreach (FALL_OFFSETS_PS[i]) begin
      feed(1, 0);
      wait_links();
      fall_in_transfer(FALL_OFFSETS_PS[i]);
    end
    feed(2, 0);
    finish_run();
  endtask
