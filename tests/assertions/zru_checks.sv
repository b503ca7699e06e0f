// Bound checks of the tile gate, the feeders and the RAM clocks
bind zru_tile zru_gate_check u_gate_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .rec_valid   (rec_valid),
  .rec_eot     (rec_eot),
  .rec_credit  (rec_credit),
  .ram_ren     (ram_ren),
  .ram_wen     (ram_wen),
  .dr_valid    (dr_valid),
  .dr_last     (dr_last),
  .dr_credit   (dr_credit),
  .core_enable (core_enable)
);

bind zru_feeder zru_feeder_check #(.COLUMN(COLUMN)) u_feeder_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_valid    (in_valid),
  .in_block    (in_block),
  .north_valid (north_valid),
  .south_valid (south_valid),
  .east_valid  (east_valid)
);

bind zru_raw_ram zru_ram_clock_check u_ram_clock_check (
  .clk       (clk),
  .ren       (ren),
  .wen       (wen),
  .read_clk  (read_clk),
  .write_clk (write_clk)
);

bind zru_plane_ram zru_ram_clock_check u_ram_clock_check (
  .clk       (clk),
  .ren       (ren),
  .wen       (wen),
  .read_clk  (read_clk),
  .write_clk (write_clk)
);
