// Expected record of one block
class zru_block_record;

  int screen_tile;
  int block;
  int records;
  int setting[$];
  bit raw[$];
  logic [RECORD_BITS-1:0] bits[$];

  function new(int screen_tile, int block);
    this.screen_tile = screen_tile;
    this.block = block;
    records = 0;
  endfunction

endclass
