// Setup and record queues of the rasterizer links
class zru_traffic;

  typedef struct {
    logic [6:0] id;
    plane_t plane;
    int after_record;
  } setup_item_t;

  typedef struct {
    record_t record;
    int after_setup;
  } record_item_t;

  setup_item_t setups[$];
  record_item_t records[$];
  int setups_pushed;
  int setups_done;
  int records_pushed;
  int records_done;
  int last_setup[128];
  int last_record[128];
  plane_t planes[128];
  int next_id;
  int tile_ends;
  bit block_ended[BLOCKS];

  function new();
    setups_pushed = 0;
    setups_done = 0;
    records_pushed = 0;
    records_done = 0;
    next_id = 0;
    for (int id = 0; id < 128; id++)
      last_record[id] = -1;
    restart();
  endfunction

  function void restart();
    for (int id = 0; id < 128; id++)
      last_setup[id] = -1;
    for (int b = 0; b < BLOCKS; b++)
      block_ended[b] = 1'b0;
    tile_ends = 0;
  endfunction

  // setup after every earlier record of the ID has been accepted
  function void setup(logic [6:0] id, plane_t plane);
    setup_item_t item;
    item.id = id;
    item.plane = plane;
    item.after_record = last_record[id];
    setups.push_back(item);
    planes[id] = plane;
    last_setup[id] = setups_pushed;
    setups_pushed++;
  endfunction

  // next plane ID in turn, set up with the given plane
  function logic [6:0] new_plane(plane_t plane);
    logic [6:0] id;
    id = 7'(next_id);
    next_id = (next_id + 1) % 128;
    setup(id, plane);
    return id;
  endfunction

  // record after the latest setup of its ID, unless loose
  function void record(logic [6:0] id, int block, logic [63:0] mask, bit eot, bit loose = 1'b0);
    record_item_t item;
    item.record.id = id;
    item.record.block = 4'(block);
    item.record.mask = mask;
    item.record.eot = eot;
    item.after_setup = loose ? -1 : last_setup[id];
    records.push_back(item);
    last_record[id] = records_pushed;
    records_pushed++;

    // count ends of tile as the link input does
    if (eot) begin
      block_ended[block] = 1'b1;
      tile_ends++;
    end
    if (tile_ends == BLOCKS) begin
      for (int b = 0; b < BLOCKS; b++)
        block_ended[b] = 1'b0;
      tile_ends = 0;
    end
  endfunction

  function bit setup_presentable();
    return setups.size() != 0 && records_done > setups[0].after_record;
  endfunction

  function bit record_presentable();
    return records.size() != 0 && setups_done > records[0].after_setup;
  endfunction

  function void setup_taken();
    void'(setups.pop_front());
    setups_done++;
  endfunction

  function void record_taken();
    void'(records.pop_front());
    records_done++;
  endfunction

  // core reset: queued transfers and plane setups are lost
  function void drop();
    setups_done += setups.size();
    records_done += records.size();
    setups.delete();
    records.delete();
    restart();
  endfunction

  function bit empty();
    return setups.size() == 0 && records.size() == 0;
  endfunction

endclass
