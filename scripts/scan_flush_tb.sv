`timescale 1ns/1ps
// Scan flush harness
module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = zru_pkg::ZRU_CHAINS;
`else
  localparam int CHAINS = zru_pkg::TILE_CHAINS;
`endif
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled;
  logic [15:0] pattern [CHAINS];
  int cycles = 600;

  // Both clocks at the shift period, resets held inactive
  always #(PERIOD_NS / 2.0) clk = ~clk;

`ifdef SCAN_TOP
  zru dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_addr(8'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_addr(),
    .ring_out_data(),
    .rs_pl_valid(1'b0),
    .rs_pl_ready(),
    .rs_pl_id(7'd0),
    .rs_pl_z0(32'd0),
    .rs_pl_dzdx(32'd0),
    .rs_pl_dzdy(32'd0),
    .rs_cv_valid(1'b0),
    .rs_cv_ready(),
    .rs_cv_id(7'd0),
    .rs_cv_block(4'd0),
    .rs_cv_mask(64'd0),
    .rs_cv_eot(1'b0),
    .wb_valid(),
    .wb_ready(1'b0),
    .wb_data(),
    .wb_block(),
    .wb_raw(),
    .wb_last(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  zru_tile dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .rec_credit(),
    .ram_ren(),
    .ram_raddr(),
    .ram_rdata(64'd0),
    .ram_wen(),
    .ram_waddr(),
    .ram_wdata(),
    .ram_wmask(),
    .dr_valid(),
    .dr_data(),
    .dr_block(),
    .dr_raw(),
    .dr_last(),
    .dr_credit(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Seed one pseudo-random sequence a chain, so that neither a shift by a
  // few cycles nor an inversion can pass for the expected delay
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = 16'hACE1 ^ 16'(chain * 16'h9E37);
    $display("scan: %0d chains, %0d shift cycles at %.1f ns", CHAINS, cycles, PERIOD_NS);

    // Sample the outputs and drive the next bit between rising edges. A bit
    // driven in cycle k leaves a chain of length L in the sample of cycle k + L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {pattern[chain][0] ^ pattern[chain][2] ^ pattern[chain][3] ^ pattern[chain][5],
                          pattern[chain][15:1]};
      end
      $display("SCAN %0d %b %b", cycle, scan_in, sampled);
      if (cycle % 100 == 0)
        $display("scan: cycle %0d", cycle);
    end
    $display("scan: done");
    $finish;
  end

endmodule
