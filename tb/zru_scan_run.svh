// Scan shift run

  // The monitors stop while the unit shifts, since its outputs then carry the chains. Both resets follow the
  // shift in the power-on order, and the monitors start again as they are asserted.
  task automatic run_scan_shift();
    logic [ZRU_CHAINS+31:0] bits;

    start();
    feed(2, 0);
    wait_drained();
    repeat (50)
      @(tick);

    // shift with both resets inactive
    monitors_off = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    $display("[%.3f ns] scan_en set, both clocks at %.1f ns for %0d cycles", $realtime, 2.0 * SHIFT_HALF_NS,
             SHIFT_CYCLES);
    repeat (SHIFT_CYCLES) begin
      @(posedge clk);
      #(period_ns * 0.2);
      for (int w = 0; w < ZRU_CHAINS; w += 32)
        bits[w +: 32] = pace.word();
      scan_in = bits[ZRU_CHAINS-1:0];
    end

    // back to functional clocks, then both resets
    @(posedge clk);
    #(2.0 * SHIFT_HALF_NS * 0.3);
    scan_en = 1'b0;
    scan_in = '0;
    shift_clocks = 1'b0;
    $display("[%.3f ns] scan_en cleared after %0d shift cycles", $realtime, SHIFT_CYCLES);
    repeat (4)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_reset_hold = 3;
    ring_reset_request = 1'b1;
    @(negedge ring_rst_n);
    monitors_off = 1'b0;
    $display("[%.3f ns] both resets asserted after the shift", $realtime);

    // power-on release and traffic
    start();
    feed(2, 0);
    finish_run();
  endtask
