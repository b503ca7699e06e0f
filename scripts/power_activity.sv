`timescale 1ns/1ps
// Activity dump around the testbench
module power_activity;

  zru_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // Dump the nets of one tile between the window's edges. The netlist is
  // flat, so its nets lie one level below the tile's instance.
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_vcd=%s", file))
      $fatal(1, "activity: give +activity_from_ns, +activity_to_ns and +activity_vcd");
    $dumpfile(file);
    $dumpvars(1, bench.dut.u_tile_0);
    $dumpoff;
    #(from_ns);
    $dumpon;
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
  end

endmodule
