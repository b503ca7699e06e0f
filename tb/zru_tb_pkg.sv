// Potosi-ZRU testbench classes
package zru_tb_pkg;

  import zru_pkg::*;
  import zru_model_pkg::*;

  `include "zru_random.svh"
  `include "zru_traffic.svh"
  `include "zru_generator.svh"
  `include "zru_scoreboard.svh"

endpackage
