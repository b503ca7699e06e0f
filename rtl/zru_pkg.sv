// Potosi-ZRU constants
package zru_pkg;

  // record queue and drain buffer sizes
  localparam int QUEUE_DEPTH = 4;
  localparam int DRAIN_WORDS = 8;

  // scan chains
  localparam int TILE_CHAINS = 20;
  localparam int CORE_CHAINS = 30;
  localparam int RING_CHAINS = 1;
  localparam int ZRU_CHAINS = 8 * TILE_CHAINS + CORE_CHAINS + RING_CHAINS;

  // ring register addresses
  localparam logic [7:0] ADDR_ZCFG = 8'h60;
  localparam logic [7:0] ADDR_ZSTAT = 8'h61;

  // compare functions
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

endpackage
