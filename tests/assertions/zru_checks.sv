// Bound checks of the tile gate and the feeders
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
