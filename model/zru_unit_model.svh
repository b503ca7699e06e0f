// Link input, plane table and blocks of the core domain
class zru_unit_model;

  zru_ring_model ring;
  plane_t plane_table[128];
  bit plane_known[128];
  int screen_tile;
  bit tile_open;
  int ended;
  bit block_ended[BLOCKS];
  int setting[$];
  zru_block_model blocks[BLOCKS][$];
  int last_reuse;
  string fault;

  function new(zru_ring_model ring);
    this.ring = ring;
    screen_tile = -1;
    reset();
  endfunction

  // core reset: planes, blocks and the open screen tile are lost
  function void reset();
    for (int id = 0; id < 128; id++)
      plane_known[id] = 1'b0;
    tile_open = 1'b0;
    fault = "";
  endfunction

  // accepted transfers of one cycle; the record reads the table before the setup writes it
  function zru_block_record accept(bit setup_valid, logic [6:0] setup_id, plane_t setup_plane,
                                   bit record_valid, record_t record);
    zru_block_record done;

    done = null;
    last_reuse = 0;
    if (record_valid)
      done = take_record(record);
    if (setup_valid) begin
      plane_table[setup_id] = setup_plane;
      plane_known[setup_id] = 1'b1;
    end
    return done;
  endfunction

  function void open_tile();
    screen_tile++;
    tile_open = 1'b1;
    ended = 0;
    setting.delete();
    for (int i = ring.settled; i < ring.history.size(); i++)
      setting.push_back(i);
    for (int b = 0; b < BLOCKS; b++) begin
      block_ended[b] = 1'b0;
      blocks[b].delete();
      foreach (setting[c]) begin
        zru_block_model fresh = new(b, ring.history[setting[c]]);
        blocks[b].push_back(fresh);
      end
    end
  endfunction

  function zru_block_record take_record(record_t record);
    zru_block_record done;
    int b;

    if (!tile_open)
      open_tile();
    b = record.block;
    if (!plane_known[record.id])
      fault = $sformatf("record of plane %0d to block %0d accepted with no earlier setup", record.id, b);
    if (block_ended[b])
      fault = $sformatf("record to block %0d after its end of tile in screen tile %0d", b, screen_tile);

    // reuse of the ID under no candidate setting (0), some (1) or all (2)
    for (int c = 0; c < blocks[b].size(); c++) begin
      blocks[b][c].apply(record.id, record.mask, plane_table[record.id]);
      last_reuse += blocks[b][c].last_reuse;
    end
    if (last_reuse != 0)
      last_reuse = last_reuse == blocks[b].size() ? 2 : 1;
    if (!record.eot)
      return null;

    // the block record leaves; the screen tile closes with its sixteenth end of tile
    done = new(screen_tile, b);
    done.records = blocks[b][0].records;
    for (int c = 0; c < blocks[b].size(); c++) begin
      done.setting.push_back(setting[c]);
      done.raw.push_back(blocks[b][c].raw);
      done.bits.push_back(blocks[b][c].record_bits());
    end
    block_ended[b] = 1'b1;
    ended++;
    if (ended == BLOCKS)
      tile_open = 1'b0;
    return done;
  endfunction

  // state of a block under the first candidate setting
  function zru_block_model state(int block);
    if (!tile_open || blocks[block].size() == 0)
      return null;
    return blocks[block][0];
  endfunction

endclass
