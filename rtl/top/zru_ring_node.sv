// Register ring node
module zru_ring_node
  import zru_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [2:0]  func,
  output logic [15:0] clear,
  output logic        settings_valid,
  output logic        check_enable,
  input  logic        reuse_mismatch,
  output logic        read_enable,
  output logic        read_reuse
);

  logic [2:0]  zcfg_func;
  logic [15:0] zcfg_clear;
  logic [2:0]  next_func;
  logic [15:0] next_clear;
  logic        zcfg_enable;
  logic        next_enable;
  logic        offer_enable;
  logic [2:0]  offer_func;
  logic [15:0] offer_clear;
  logic        request;
  logic        repost;
  logic        busy;
  logic        ack;
  logic        ack_sync;
  logic        core_ready;
  logic        ready_seen;
  logic        idle;
  logic        toggle;
  logic        hit_zcfg;
  logic        hit_zstat;
  logic        write_zcfg;
  logic        request_sync;
  logic        request_seen;
  logic [1:0]  filled;
  logic [3:0]  wake;
  logic        awake;
  logic [1:0]  quiet;
  logic        refreshed;
  logic        capture;
  logic        capture_clk;

  // decode packets for this node
  assign hit_zcfg = ring_in_valid & (ring_in_addr == ADDR_ZCFG);
  assign hit_zstat = ring_in_valid & (ring_in_addr == ADDR_ZSTAT);
  assign write_zcfg = hit_zcfg & ring_in_write;

  assign next_func = write_zcfg ? ring_in_data[2:0] : zcfg_func;
  assign next_clear = write_zcfg ? ring_in_data[31:16] : zcfg_clear;
  assign next_enable = write_zcfg ? ring_in_data[3] : zcfg_enable;

  // Raise the request only when the last one has been acknowledged, and hold
  // a write that arrives meanwhile for later. Two requests in flight could make
  // the acknowledgement match too early and clear busy before the core has the
  // value. The offered pair changes only with the request, so the core never
  // samples it while it moves.
  //
  // Wait one more ring_clk cycle after ready rises, so that a request that
  // waited through a core reset leaves at the same edge as the one that the
  // rise itself raises, and the settings window after a reset is the same.
  assign idle = core_ready & ready_seen & (request == ack_sync);
  assign toggle = idle & (repost | write_zcfg);

  // Raise a request each time the core becomes ready, because a write that
  // waited through a core reset is not in the pair that the core took first.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= core_ready;
    end
  end

  // update the ring registers and request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      zcfg_func <= FUNC_LESS;
      zcfg_clear <= 16'hffff;
      zcfg_enable <= 1'b0;
      offer_func <= FUNC_LESS;
      offer_clear <= 16'hffff;
      offer_enable <= 1'b0;
      request <= 1'b0;
      repost <= 1'b1;
      busy <= 1'b0;
    end else begin
      zcfg_func <= next_func;
      zcfg_clear <= next_clear;
      zcfg_enable <= next_enable;
      if (toggle) begin
        offer_func <= next_func;
        offer_clear <= next_clear;
        offer_enable <= next_enable;
      end
      request <= request ^ toggle;
      repost <= (repost | write_zcfg | (core_ready & ~ready_seen)) & ~toggle;
      busy <= write_zcfg | (busy & (repost | ~idle));
    end
  end

  // pass packets on
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_addr <= ring_in_addr;
    if (hit_zcfg & ~ring_in_write) begin
      ring_out_data <= {zcfg_clear, 13'b0, zcfg_func};
    end else if (hit_zstat & ~ring_in_write) begin
      ring_out_data <= {31'b0, busy};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  zru_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  zru_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  zru_sync u_ready_sync (
    .clk (ring_clk),
    .d   (awake),
    .q   (core_ready)
  );

  // capture once after reset, then on each request change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign capture = (filled == 2'b01) | (filled[1] & (request_sync != request_seen));

  zru_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    func <= offer_func;
    clear <= offer_clear;
    check_enable <= offer_enable;
  end

  // The acknowledgement is not reset, so that a core reset never changes it
  // without a request. The ring node ignores it until the core reports a
  // capture after its reset, which also keeps an unknown power-up value out
  // of the request.
  always_ff @(posedge capture_clk) begin
    ack <= request_sync;
  end

  // Hold ready low for 16 cycles after a reset, longer than two ring_clk
  // periods, so that the node sees even the shortest core reset and raises
  // the request that the settings wait for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 4'd0;
      awake <= 1'b0;
    end else begin
      if (!awake) begin
        wake <= wake + 4'd1;
      end
      awake <= awake | (wake == 4'd15);
    end
  end

  // Qualify the settings only after a request that the node raised once
  // this core was ready, so that they hold the latest write. A capture counts
  // only once awake is set, because a request that the node raised before it
  // saw ready fall can still arrive after a short reset. Such a request lands
  // within 15 cycles of the edge that cleared awake, ahead of the wake count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 2'b00;
      quiet <= 2'd0;
      refreshed <= 1'b0;
      settings_valid <= 1'b0;
    end else begin
      filled <= {filled[0], 1'b1};
      if (capture) begin
        quiet <= 2'd0;
        refreshed <= refreshed | awake;
        settings_valid <= 1'b0;
      end else if (refreshed & ~settings_valid) begin
        if (quiet == 2'd2) begin
          settings_valid <= 1'b1;
        end else begin
          quiet <= quiet + 2'd1;
        end
      end
    end
  end

  // Report reuse mismatches to the ring domain by a four-phase handshake.
  // Mismatches that arrive while a report is in flight wait and go together
  // in the next one.
  logic report_request;
  logic report_pending;
  logic report_raise;
  logic report_sync;
  logic report_ack;
  logic report_ack_sync;
  logic reuse;
  logic clear_reuse;

  assign report_raise = ~report_request & ~report_ack_sync & (report_pending | reuse_mismatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_request <= 1'b0;
      report_pending <= 1'b0;
    end else begin
      report_request <= report_raise | (report_request & ~report_ack_sync);
      report_pending <= (report_pending | reuse_mismatch) & ~report_raise;
    end
  end

  zru_sync u_report_sync (
    .clk (ring_clk),
    .d   (report_request),
    .q   (report_sync)
  );

  // The acknowledgement resets high, so the core holds its mismatches while
  // the node is in reset and reports them afterwards.
  assign clear_reuse = hit_zstat & ring_in_write & ring_in_data[1];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      report_ack <= 1'b1;
      reuse <= 1'b0;
    end else begin
      report_ack <= report_sync;
      reuse <= (reuse & ~clear_reuse) | (report_sync & ~report_ack);
    end
  end

  zru_sync u_report_ack_sync (
    .clk (clk),
    .d   (report_ack),
    .q   (report_ack_sync)
  );

  // read the new bits beside the passed data
  always_ff @(posedge ring_clk) begin
    read_enable <= hit_zcfg & ~ring_in_write & zcfg_enable;
    read_reuse <= hit_zstat & ~ring_in_write & reuse;
  end

endmodule
