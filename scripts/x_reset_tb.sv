`timescale 1ns/1ps
// Unknown-output check after reset
module x_reset_tb;

  localparam real CLK_HALF_NS = 0.444;
  localparam real RING_HALF_NS = 2.5;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  bit released = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  // Assert both resets before the first clock edge, so that the
  // synchronizers clear at once. A reset still unknown at an edge takes the
  // else branch of its if, which can clear a register that has no reset.
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // The ring clock starts out of phase with clk, since the two are asynchronous
  initial begin
    #1.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

`ifdef XRESET_TILE
  localparam int CORE_OUTPUTS = 6;
  localparam int RING_OUTPUTS = 0;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"rec_credit", "ram_ren", "ram_wen", "dr_valid", "dr_raw",
                                                  "dr_last"};
  localparam string RING_NAMES [1] = '{""};
  wire [CORE_OUTPUTS-1:0] core_outputs;
  wire [0:0] ring_outputs = 1'b0;

  zru_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(1'b0),
    .rec_block(4'd0),
    .rec_id(7'd0),
    .rec_mask(64'd0),
    .rec_eot(1'b0),
    .rec_func(3'd0),
    .rec_clear(16'd0),
    .rec_z0(32'd0),
    .rec_dzdx(32'd0),
    .rec_dzdy(32'd0),
    .rec_credit(core_outputs[0]),
    .ram_ren(core_outputs[1]),
    .ram_raddr(),
    .ram_rdata(64'd0),
    .ram_wen(core_outputs[2]),
    .ram_waddr(),
    .ram_wdata(),
    .ram_wmask(),
    .dr_valid(core_outputs[3]),
    .dr_data(),
    .dr_block(),
    .dr_raw(core_outputs[4]),
    .dr_last(core_outputs[5]),
    .dr_credit(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );
`else
  localparam int CORE_OUTPUTS = 5;
  localparam int RING_OUTPUTS = 2;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"rs_pl_ready", "rs_cv_ready", "wb_valid", "wb_raw", "wb_last"};
  localparam string RING_NAMES [RING_OUTPUTS] = '{"ring_out_valid", "ring_out_write"};
  wire [CORE_OUTPUTS-1:0] core_outputs;
  wire [RING_OUTPUTS-1:0] ring_outputs;

  zru dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_addr(8'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_outputs[0]),
    .ring_out_write(ring_outputs[1]),
    .ring_out_addr(),
    .ring_out_data(),
    .rs_pl_valid(1'b0),
    .rs_pl_ready(core_outputs[0]),
    .rs_pl_id(7'd0),
    .rs_pl_z0(32'd0),
    .rs_pl_dzdx(32'd0),
    .rs_pl_dzdy(32'd0),
    .rs_cv_valid(1'b0),
    .rs_cv_ready(core_outputs[1]),
    .rs_cv_id(7'd0),
    .rs_cv_block(4'd0),
    .rs_cv_mask(64'd0),
    .rs_cv_eot(1'b0),
    .wb_valid(core_outputs[2]),
    .wb_ready(1'b1),
    .wb_data(),
    .wb_block(),
    .wb_raw(core_outputs[3]),
    .wb_last(core_outputs[4]),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // gated clocks of the ten RAM wrappers
  localparam int RAM_CLOCKS = 20;
  localparam string RAM_CLOCK_NAMES [RAM_CLOCKS] = '{
    "u_plane_ram_0.read_clk", "u_plane_ram_0.write_clk",
    "u_plane_ram_1.read_clk", "u_plane_ram_1.write_clk",
    "u_raw_ram_0.read_clk", "u_raw_ram_0.write_clk",
    "u_raw_ram_1.read_clk", "u_raw_ram_1.write_clk",
    "u_raw_ram_2.read_clk", "u_raw_ram_2.write_clk",
    "u_raw_ram_3.read_clk", "u_raw_ram_3.write_clk",
    "u_raw_ram_4.read_clk", "u_raw_ram_4.write_clk",
    "u_raw_ram_5.read_clk", "u_raw_ram_5.write_clk",
    "u_raw_ram_6.read_clk", "u_raw_ram_6.write_clk",
    "u_raw_ram_7.read_clk", "u_raw_ram_7.write_clk"
  };
  wire [RAM_CLOCKS-1:0] ram_clocks;

  assign ram_clocks[0] = dut.u_plane_ram_0.read_clk;
  assign ram_clocks[1] = dut.u_plane_ram_0.write_clk;
  assign ram_clocks[2] = dut.u_plane_ram_1.read_clk;
  assign ram_clocks[3] = dut.u_plane_ram_1.write_clk;
  assign ram_clocks[4] = dut.u_raw_ram_0.read_clk;
  assign ram_clocks[5] = dut.u_raw_ram_0.write_clk;
  assign ram_clocks[6] = dut.u_raw_ram_1.read_clk;
  assign ram_clocks[7] = dut.u_raw_ram_1.write_clk;
  assign ram_clocks[8] = dut.u_raw_ram_2.read_clk;
  assign ram_clocks[9] = dut.u_raw_ram_2.write_clk;
  assign ram_clocks[10] = dut.u_raw_ram_3.read_clk;
  assign ram_clocks[11] = dut.u_raw_ram_3.write_clk;
  assign ram_clocks[12] = dut.u_raw_ram_4.read_clk;
  assign ram_clocks[13] = dut.u_raw_ram_4.write_clk;
  assign ram_clocks[14] = dut.u_raw_ram_5.read_clk;
  assign ram_clocks[15] = dut.u_raw_ram_5.write_clk;
  assign ram_clocks[16] = dut.u_raw_ram_6.read_clk;
  assign ram_clocks[17] = dut.u_raw_ram_6.write_clk;
  assign ram_clocks[18] = dut.u_raw_ram_7.read_clk;
  assign ram_clocks[19] = dut.u_raw_ram_7.write_clk;
`endif

  // First known sample of each output, and unknown samples after release
  int core_first [CORE_OUTPUTS];
  int core_unknown [CORE_OUTPUTS];
  int ring_first [RING_OUTPUTS + 1];
  int ring_unknown [RING_OUTPUTS + 1];
  int core_cycle = 0;
  int ring_cycle = 0;
  int core_release = -1;
  int ring_release = -1;

  initial begin
    foreach (core_first[k]) core_first[k] = -1;
    foreach (ring_first[k]) ring_first[k] = -1;
  end

`ifndef XRESET_TILE
  // Sample the RAM clocks while clk is high, since a gated clock is low
  // whenever clk is, whatever its enable
  int ram_unknown [RAM_CLOCKS];
  int ram_high_samples = 0;

  always @(posedge clk) begin
    #(CLK_HALF_NS / 2);
    if (released) begin
      ram_high_samples++;
      for (int k = 0; k < RAM_CLOCKS; k++) begin
        if ($isunknown(ram_clocks[k])) begin
          ram_unknown[k]++;
          if (ram_unknown[k] == 1)
            $display("xreset: %s unknown at core cycle %0d after release", RAM_CLOCK_NAMES[k], core_cycle);
        end
      end
    end
  end
`endif

  // Sample each domain on its falling edge
  always @(negedge clk) begin
    for (int k = 0; k < CORE_OUTPUTS; k++) begin
      if ($isunknown(core_outputs[k])) begin
        core_first[k] = -1;
        if (released) begin
          core_unknown[k]++;
          if (core_unknown[k] == 1)
            $display("xreset: %s unknown at core cycle %0d after release", CORE_NAMES[k], core_cycle);
        end
      end else if (core_first[k] < 0) begin
        core_first[k] = core_cycle;
      end
    end
    core_cycle++;
  end

  always @(negedge ring_clk) begin
    for (int k = 0; k < RING_OUTPUTS; k++) begin
      if ($isunknown(ring_outputs[k])) begin
        ring_first[k] = -1;
        if (released) begin
          ring_unknown[k]++;
          if (ring_unknown[k] == 1)
            $display("xreset: %s unknown at ring cycle %0d after release", RING_NAMES[k], ring_cycle);
        end
      end else if (ring_first[k] < 0) begin
        ring_first[k] = ring_cycle;
      end
    end
    ring_cycle++;
  end

  // Assert both resets from the start and release the ring first, as at
  // power-on
  initial begin
    int unknown;

    $display("xreset: both resets low for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge ring_clk);
    #0.5 ring_rst_n = 1'b1;
    ring_release = ring_cycle;
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_release = core_cycle;
    released = 1'b1;
    $display("xreset: released at core cycle %0d, ring cycle %0d", core_release, ring_release);
    repeat (RUN_CYCLES) @(posedge clk);

    // Report each output
    unknown = 0;
    for (int k = 0; k < CORE_OUTPUTS; k++) begin
      $display("output %s first known at core cycle %s, unknown after release in %0d cycles", CORE_NAMES[k],
               core_first[k] < 0 ? "never" : $sformatf("%0d", core_first[k]), core_unknown[k]);
      unknown += core_unknown[k];
      if (core_first[k] < 0)
        unknown++;
    end
    for (int k = 0; k < RING_OUTPUTS; k++) begin
      $display("output %s first known at ring cycle %s, unknown after release in %0d cycles", RING_NAMES[k],
               ring_first[k] < 0 ? "never" : $sformatf("%0d", ring_first[k]), ring_unknown[k]);
      unknown += ring_unknown[k];
      if (ring_first[k] < 0)
        unknown++;
    end
`ifndef XRESET_TILE
    begin
      int ram_clock_unknown;

      ram_clock_unknown = 0;
      foreach (ram_unknown[k]) ram_clock_unknown += ram_unknown[k];
      $display("RAM clocks: %0d gated clocks sampled high-phase in %0d cycles, unknown in %0d samples", RAM_CLOCKS,
               ram_high_samples, ram_clock_unknown);
      $display("FIGURE x_reset_ram_clock_unknown_samples %0d", ram_clock_unknown);
      unknown += ram_clock_unknown;
      if (ram_high_samples == 0)
        unknown++;
    end
`endif
    $display("FIGURE x_reset_unknown_samples %0d", unknown);
    if (unknown > 0) begin
      $error("control outputs unknown after reset");
      $display("XRESET FAIL");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
