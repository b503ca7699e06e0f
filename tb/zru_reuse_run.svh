// Reuse check run

  localparam logic [31:0] ZCFG_REUSE_ON = {16'hffff, 12'b0, 1'b1, FUNC_LESS};
  localparam logic [31:0] ZCFG_REUSE_OFF = {16'hffff, 12'b0, 1'b0, FUNC_LESS};
  localparam int REUSE_POLLS = 40;
  localparam int STREAM_ROUNDS = 24;

  // bits changed by the re-setups of the block steps: both ends and the middle of dzdy, dzdx and z0
  localparam int CHANGED_BIT[BLOCKS] = '{0, 32, 64, 31, 63, 95, 17, 45, 80, 5, 50, 70, 26, 40, 88, 12};

  int reuse_blocks_set[BLOCKS];

  task automatic reuse_clear();
    ring_send({1'b1, 1'b1, ADDR_ZSTAT, ZSTAT_CLEAR});
  endtask

  // every expected block has left and every report has had its 16 ring cycles
  task automatic reuse_quiet();
    real after;

    wait_drained();
    after = reuse.quiet_after();
    while ($realtime <= after)
      @(ring_tick);
  endtask

  // ZSTAT read once the reports are in, which the model must give as VALUE for sure
  task automatic reuse_expect(bit value);
    reuse_quiet();
    ring_send({1'b1, 1'b0, ADDR_ZSTAT, value ? PROBE_ONE : PROBE_ZERO});
  endtask

  // enable or disable the check, wait for busy to clear and read ZCFG back
  task automatic reuse_enable(bit value);
    ring_write(value ? ZCFG_REUSE_ON : ZCFG_REUSE_OFF);
    ring_settle();
    ring_send({1'b1, 1'b0, ADDR_ZCFG, 32'h0});
  endtask

  // A record to BLOCK that takes the plane of a new ID, then a record after the ID is set up again with
  // BIT_NUMBER inverted, which meets the first one's slot
  function automatic logic [6:0] reuse_pair(int block, int bit_number, logic [63:0] mask, bit eot);
    plane_t plane;
    logic [6:0] id;

    plane = generator.tangent(block, source.range(0, 70), source.range(15000, 40000), source.range(-8, 8) * 4096);
    id = traffic.new_plane(plane);
    traffic.record(id, block, '1, 1'b0);
    traffic.setup(id, generator.flip(plane, bit_number));
    traffic.record(id, block, mask, eot);
    return id;
  endfunction

  // end-of-tile records for the open blocks, of a plane that no block holds
  task automatic reuse_fill();
    generator.fill(traffic.new_plane(flat_plane(16'hffff)));
  endtask

  // Every block takes a plane and the same plane set up again, while ZSTAT must read 0. Then one block after
  // another takes the plane with one bit changed, ends, and must be in ZSTAT 16 ring cycles after its last
  // beat, before the bit is cleared for the next.
  task automatic reuse_every_block();
    logic [6:0] id[BLOCKS];
    plane_t plane[BLOCKS];
    logic [63:0] mask;

    $display("[%.3f ns] reuse: equal re-setups in every block", $realtime);
    for (int b = 0; b < BLOCKS; b++) begin
      plane[b] = generator.tangent(b, 5 + 4 * b, 20000 + 700 * b, (b % 5 - 2) * 4096);
      id[b] = traffic.new_plane(plane[b]);
      traffic.record(id[b], b, '1, 1'b0);
      traffic.setup(id[b], plane[b]);
      traffic.record(id[b], b, generator.random_mask(), 1'b0);
    end
    wait_links();
    repeat (150)
      @(tick);

    // The last records of blocks 13, 14 and 15 cover the last sample, none and the first sample, so that the
    // first steps of two of them cover nothing.
    for (int b = 0; b < BLOCKS; b++) begin
      mask = b == 13 ? 64'h8000_0000_0000_0000 : b == 14 ? 64'h0 : b == 15 ? 64'h1 : '1;
      reuse_expect(1'b0);
      traffic.setup(id[b], generator.flip(plane[b], CHANGED_BIT[b]));
      traffic.record(id[b], b, mask, 1'b1);
      reuse_expect(1'b1);
      reuse_blocks_set[b]++;
      $display("[%.3f ns] reuse: block %0d reported with bit %0d of its plane changed", $realtime, b, CHANGED_BIT[b]);
      reuse_clear();
    end
    reuse_expect(1'b0);
  endtask

  // the block is raw, and a live slot holds ID with other coefficients than ID's latest setup
  function automatic bit raw_with_stale_slot(int block, logic [6:0] id);
    zru_block_model state;

    state = model.state(block);
    if (state == null || !state.raw || state.last_outcome != zru_block_model::RAW_TESTED)
      return 1'b0;
    for (int i = 0; i < SLOTS; i++)
      if (state.slot_live[i] != 0 && state.slot_id_valid[i] && state.slot_id[i] == id
          && state.slot_plane[i] != traffic.planes[id])
        return 1'b1;
    return 1'b0;
  endfunction

  // Every block fills its four slots, goes raw by a fifth plane and then takes its first ID, set up again with
  // one bit changed. The fifth plane leaves the slots as they were, so the ID still names a live slot of the
  // old coefficients, and only the raw form keeps the check quiet.
  task automatic reuse_raw_blocks();
    logic [6:0] id[BLOCKS];
    plane_t plane[BLOCKS];

    $display("[%.3f ns] reuse: raw blocks in every tile, each taking an ID of a live slot set up again", $realtime);

    // take the first plane over the whole block and three more over a quadrant each
    for (int b = 0; b < BLOCKS; b++) begin
      plane[b] = flat_plane(16'h9000);
      id[b] = traffic.new_plane(plane[b]);
      traffic.record(id[b], b, '1, 1'b0);
    end
    for (int q = 0; q < 3; q++)
      for (int b = 0; b < BLOCKS; b++)
        traffic.record(traffic.new_plane(flat_plane(16'h8000)), b, generator.quadrant(q), 1'b0);

    // make the block raw by a fifth plane that wins sample 0
    for (int b = 0; b < BLOCKS; b++)
      traffic.record(traffic.new_plane(flat_plane(16'h7000)), b, 64'h1, 1'b0);

    // set up the first ID again and record it to the raw block
    for (int b = 0; b < BLOCKS; b++) begin
      traffic.setup(id[b], generator.flip(plane[b], CHANGED_BIT[b]));
      traffic.record(id[b], b, '1, 1'b0);
    end
    wait_links();
    for (int b = 0; b < BLOCKS; b++) begin
      if (!raw_with_stale_slot(b, id[b]))
        fail($sformatf("block %0d is not raw with a live slot of plane %0d under its old coefficients", b, id[b]));
      leaves_form[b] = 1;
    end

    // Each block is read at its own deadline, and the read below comes after the last one.
    reuse_fill();
    wait_drained();
    repeat (zru_reuse_model::REPORT_CYCLES + 1)
      @(ring_tick);
    reuse_expect(1'b0);
  endtask

  // Records that never report, each on the block's last record, so that ZSTAT must read 0 at every deadline
  task automatic reuse_quiet_blocks();
    logic [6:0] id;
    logic [6:0] stairs[5];
    logic [6:0] first;
    logic [6:0] second;
    logic [6:0] third;
    logic [6:0] fourth;
    logic [6:0] fifth;
    plane_t plane;
    int block;

    $display("[%.3f ns] reuse: equal re-setups, raw blocks, fifth planes, freed slots and IDs of ended blocks",
             $realtime);
    for (int half = 0; half < 2; half++) begin
      // an equal re-setup ends the block
      block = 8 * half;
      plane = generator.tangent(block, 30, 25000, 0);
      id = traffic.new_plane(plane);
      traffic.record(id, block, '1, 1'b0);
      traffic.setup(id, plane);
      traffic.record(id, block, '1, 1'b1);

      // raw block, then its first plane set up again with other coefficients
      block = 8 * half + 1;
      for (int k = 0; k < 5; k++) begin
        stairs[k] = traffic.new_plane(generator.tangent(block, 5 + 15 * k, 22000, 0));
        traffic.record(stairs[k], block, '1, 1'b0);
      end
      traffic.setup(stairs[0], generator.flip(generator.tangent(block, 5, 22000, 0), 70));
      traffic.record(stairs[0], block, '1, 1'b1);
      leaves_form[block] = 1;

      // The first plane's slot is freed and taken by another ID, so its ID, set up again with other
      // coefficients, comes as a fifth plane.
      block = 8 * half + 2;
      first = traffic.new_plane(flat_plane(16'h9000));
      second = traffic.new_plane(flat_plane(16'h8000));
      third = traffic.new_plane(flat_plane(16'h8000));
      fourth = traffic.new_plane(flat_plane(16'h8000));
      fifth = traffic.new_plane(flat_plane(16'h7000));
      traffic.record(first, block, '1, 1'b0);
      traffic.record(second, block, generator.quadrant(0), 1'b0);
      traffic.record(third, block, generator.quadrant(1), 1'b0);
      traffic.record(fourth, block, generator.quadrant(2), 1'b0);
      traffic.record(third, block, generator.quadrant(3), 1'b0);
      traffic.record(fifth, block, 64'h1, 1'b0);
      traffic.setup(first, flat_plane(16'h6000));
      traffic.record(first, block, '1, 1'b1);
      leaves_form[block] = 1;

      // The record before frees the third plane's slot in its last step and a lower slot in its first, so the
      // ID set up again allocates the lower one.
      block = 8 * half + 3;
      first = traffic.new_plane(flat_plane(16'h9000));
      second = traffic.new_plane(flat_plane(16'h8800));
      third = traffic.new_plane(flat_plane(16'h8000));
      fourth = traffic.new_plane(flat_plane(16'h7000));
      traffic.record(first, block, '1, 1'b0);
      traffic.record(second, block, 64'h1, 1'b0);
      traffic.record(third, block, 64'h8000_0000_0000_0000, 1'b0);
      traffic.record(fourth, block, 64'h8000_0000_0000_0001, 1'b0);
      traffic.setup(third, flat_plane(16'h6000));
      traffic.record(third, block, '1, 1'b1);
      leaves_form[block] = 0;

      // an ID whose block has ended is set up again and taken by another block
      block = 8 * half + 4;
      plane = generator.tangent(block, 40, 30000, 0);
      id = traffic.new_plane(plane);
      traffic.record(id, block, '1, 1'b1);
      traffic.setup(id, generator.flip(plane, 64));
      traffic.record(id, block + 1, '1, 1'b1);
    end
    reuse_fill();
    reuse_expect(1'b0);
  endtask

  // The enable changed within one screen tile: off, on and off again, each settled while no block is open
  // but for one open across the change, which may count either way
  task automatic reuse_toggle();
    $display("[%.3f ns] reuse: check disabled, then enabled and disabled within a screen tile", $realtime);
    reuse_enable(1'b0);
    for (int b = 0; b < 4; b++)
      void'(reuse_pair(b, CHANGED_BIT[b], '1, 1'b1));
    reuse_expect(1'b0);

    reuse_enable(1'b1);
    for (int b = 4; b < 8; b++)
      void'(reuse_pair(b, CHANGED_BIT[b], '1, 1'b1));
    reuse_expect(1'b1);
    reuse_clear();
    reuse_expect(1'b0);

    // records compared while the write crosses count either way
    ring_write(ZCFG_REUSE_OFF);
    for (int b = 8; b < 12; b++)
      void'(reuse_pair(b, CHANGED_BIT[b], '1, 1'b1));
    ring_settle();
    reuse_quiet();
    reuse_clear();
    reuse_expect(1'b0);
    for (int b = 12; b < BLOCKS; b++)
      void'(reuse_pair(b, CHANGED_BIT[b], '1, 1'b1));
    reuse_expect(1'b0);
    reuse_enable(1'b1);
  endtask

  // Mismatches in all eight tiles while ZSTAT is read in every ring cycle and cleared where the next report is
  // due, so that some report must come in the cycle of a clear and survive it.
  task automatic reuse_stream();
    logic [6:0] id[8];
    plane_t plane;

    $display("[%.3f ns] reuse: mismatches while ZSTAT is cleared in every ring cycle but those of reads",
             $realtime);
    for (int b = 0; b < 8; b++) begin
      plane = generator.tangent(b, 20 + 5 * b, 24000, 0);
      id[b] = traffic.new_plane(plane);
      traffic.record(id[b], b, '1, 1'b0);
      traffic.setup(id[b], generator.flip(plane, CHANGED_BIT[b + 3]));
    end
    wait_links();
    stream_start();
    for (int round = 0; round < STREAM_ROUNDS; round++)
      for (int b = 0; b < 8; b++)
        traffic.record(id[b], b, '1, 1'b0);
    wait_links();
    repeat (80)
      @(tick);
    stream_stop();
    if (stream_hits == 0)
      fail("no ZSTAT read right after a clear saw the reuse bit, so no report survived a clear in its own cycle");
    reuse_fill();
    reuse_quiet();
    reuse_clear();
    reuse_expect(1'b0);
  endtask

  task automatic stream_start();
    reuse_reads = 1'b0;
    reuse_polls = 0;
    stream_clears.delete();
    stream_target = -1;
    stream_clear_at = -1;
    stream_ignore_until = -1;
    stream_report = -1;
    stream_period = 0;
    stream_reads = 0;
    stream_located = 0;
    stream_hits = 0;
    clear_stream = 1'b1;
  endtask

  task automatic stream_stop();
    clear_stream = 1'b0;
    repeat (3)
      @(ring_tick);
    $display("[%.3f ns] reuse: %0d reports placed by %0d reads, %0d of them in the cycle of a clear, %0d ring cycles apart at the last",
             $realtime, stream_located, stream_reads, stream_hits, stream_period);
    reuse_reads = 1'b1;
    reuse_polls = REUSE_POLLS;
  endtask

  // rst_n alone in the middle of traffic with the bit set, then with it clear; a ZSTAT read in the first ring
  // cycle after the release gives the bit unchanged
  task automatic reuse_core_reset(bit value);
    $display("[%.3f ns] reuse: core reset with the bit at %0d", $realtime, value);
    if (value)
      generator.random_tile(6);
    else
      generator.equal_tile();
    wait_records(records_accepted + 30);
    core_reset(10, '0, 0);
    ring_send({1'b1, 1'b0, ADDR_ZSTAT, value ? PROBE_ONE : PROBE_ZERO});
    reuse_fill();
  endtask

  // ring_rst_n alone while records that never report flow with the bit set. The read in the first cycle after
  // it is dropped, an equal re-setup is recorded in the first clk cycle after it, the next ZSTAT read gives 0,
  // and the defaults then turn the check off.
  task automatic reuse_ring_reset();
    logic [6:0] id[BLOCKS];
    plane_t plane;
    int mark;

    $display("[%.3f ns] reuse: ring reset with the bit set", $realtime);
    for (int b = 0; b < BLOCKS; b++) begin
      plane = generator.tangent(b, 10 + 3 * b, 26000, 0);
      id[b] = traffic.new_plane(plane);
      traffic.record(id[b], b, '1, 1'b0);
      traffic.setup(id[b], plane);
      traffic.record(id[b], b, generator.random_mask(), 1'b0);
    end
    wait_records(records_accepted + 20);
    mark = records_accepted;
    release_record = '{id: id[3], block: 4'd3, mask: '1, eot: 1'b0};
    release_record_valid = 1'b1;
    ring_reset(4, {1'b1, 1'b0, ADDR_ZSTAT, PROBE_ZERO}, PROBE_ZERO);
    if (records_accepted == mark)
      fail("no record was accepted while the ring was in reset");
    wait_links();
    if (model.state(3) == null || model.state(3).last_reuse)
      fail("the record after the ring reset was not an equal re-setup in the model");
    reuse_fill();
    repeat (RING_SETTLE)
      @(ring_tick);
    reuse_expect(1'b0);
    void'(reuse_pair(6, CHANGED_BIT[6], '1, 1'b1));
    reuse_fill();
    reuse_expect(1'b0);
    reuse_enable(1'b1);
  endtask

  // random screen tiles with their own re-setups, while ZSTAT is cleared and the check turned off and on
  task automatic reuse_random(int tiles);
    bit done;

    $display("[%.3f ns] reuse: %0d random screen tiles", $realtime, tiles);
    done = 1'b0;
    fork
      begin
        feed(tiles, 3);
        wait_drained();
        done = 1'b1;
      end
      while (!done) begin
        repeat (reuse_pace.range(10, 50))
          @(ring_tick);
        case (reuse_pace.range(0, 9))
          0, 1, 2, 3, 4: ring_queue.push_back({1'b1, 1'b1, ADDR_ZSTAT, ZSTAT_CLEAR});
          5: ring_queue.push_back({1'b1, 1'b1, ADDR_ZCFG, reuse_pace.chance(60) ? ZCFG_REUSE_ON : ZCFG_REUSE_OFF});
          default: ;
        endcase
      end
    join
    reuse_enable(1'b1);
    reuse_quiet();
    reuse_clear();
    reuse_expect(1'b0);
  endtask

  task automatic run_reuse();
    start();
    reuse_reads = 1'b1;
    reuse_polls = REUSE_POLLS;
    foreach (reuse_blocks_set[b])
      reuse_blocks_set[b] = 0;
    reuse_enable(1'b1);
    run_case(case_file != "" ? case_file : "tests/cases/reuse.txt");

    reuse_every_block();
    reuse_raw_blocks();
    reuse_quiet_blocks();
    reuse_toggle();
    reuse_stream();

    // a report after a clear, then the core reset with the bit set and clear
    void'(reuse_pair(5, CHANGED_BIT[5], '1, 1'b1));
    reuse_fill();
    reuse_expect(1'b1);
    reuse_core_reset(1'b1);
    reuse_quiet();
    reuse_clear();
    reuse_expect(1'b0);
    reuse_core_reset(1'b0);

    // the core took the enable again after its reset
    void'(reuse_pair(9, CHANGED_BIT[9], '1, 1'b1));
    reuse_fill();
    reuse_expect(1'b1);
    reuse_ring_reset();
    reuse_random(2);

    $display("[%.3f ns] reuse: ZSTAT reads checked: %0d must read 0, %0d must read 1, %0d either; %0d at a block's deadline",
             $realtime, reuse_checked[0], reuse_checked[1], reuse_checked[2], reuse_deadline_reads);
    foreach (reuse_blocks_set[b])
      if (reuse_blocks_set[b] == 0)
        fail($sformatf("block %0d never reported a reuse", b));
    finish_run();
  endtask
