// Block state of one screen tile
class zru_block_model;

  typedef enum int {MATCHED, ALLOCATED, FIFTH_WON, FIFTH_NONE, RAW_TESTED} outcome_t;

  int block;
  settings_t settings;
  bit raw;
  plane_t slot_plane[SLOTS];
  logic [6:0] slot_id[SLOTS];
  bit slot_id_valid[SLOTS];
  int slot_live[SLOTS];
  logic [1:0] index[SAMPLES];
  logic [15:0] raw_depth[SAMPLES];
  int records;
  outcome_t last_outcome;
  int last_slot;
  int last_wins;
  bit last_reuse;

  function new(int block, settings_t settings);
    this.block = block;
    this.settings = settings;
    raw = 1'b0;
    records = 0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_plane[i] = '0;
      slot_id[i] = '0;
      slot_id_valid[i] = 1'b0;
      slot_live[i] = 0;
    end

    // start with the clear value as a flat plane in slot 0
    slot_plane[0] = flat_plane(settings.clear);
    slot_live[0] = SAMPLES;
    for (int s = 0; s < SAMPLES; s++) begin
      index[s] = 2'd0;
      raw_depth[s] = '0;
    end
  endfunction

  function logic [15:0] stored_depth(int sample);
    if (raw)
      return raw_depth[sample];
    return plane_depth(slot_plane[index[sample]], sample_x(block, sample), sample_y(block, sample));
  endfunction

  function logic [15:0] new_depth(plane_t plane, int sample);
    return plane_depth(plane, sample_x(block, sample), sample_y(block, sample));
  endfunction

  function bit wins(plane_t plane, logic [63:0] mask, int sample);
    return mask[sample] && depth_passes(settings.func, new_depth(plane, sample), stored_depth(sample));
  endfunction

  // one record, taken in the order of acceptance
  function void apply(logic [6:0] id, logic [63:0] mask, plane_t plane);
    int slot;
    logic [15:0] result[SAMPLES];

    records++;
    last_wins = 0;
    last_slot = -1;
    last_reuse = 1'b0;

    // test a raw block sample by sample
    if (raw) begin
      for (int s = 0; s < SAMPLES; s++) begin
        if (wins(plane, mask, s)) begin
          raw_depth[s] = new_depth(plane, s);
          last_wins++;
        end
      end
      last_outcome = RAW_TESTED;
      return;
    end

    // match a live slot by ID
    slot = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot < 0 && slot_live[i] != 0 && slot_id_valid[i] && slot_id[i] == id)
        slot = i;
    end
    last_outcome = MATCHED;
    if (slot >= 0)
      last_reuse = slot_plane[slot] != plane;

    // allocate the lowest free slot
    if (slot < 0) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot < 0 && slot_live[i] == 0) begin
          slot = i;
          slot_plane[i] = plane;
          slot_id[i] = id;
          slot_id_valid[i] = 1'b1;
        end
      end
      last_outcome = ALLOCATED;
    end

    // fifth plane: the block goes raw only if the record wins a sample
    if (slot < 0) begin
      for (int s = 0; s < SAMPLES; s++) begin
        if (wins(plane, mask, s)) begin
          result[s] = new_depth(plane, s);
          last_wins++;
        end else begin
          result[s] = stored_depth(s);
        end
      end
      if (last_wins != 0) begin
        raw = 1'b1;
        for (int s = 0; s < SAMPLES; s++)
          raw_depth[s] = result[s];
      end
      last_outcome = last_wins != 0 ? FIFTH_WON : FIFTH_NONE;
      return;
    end

    // move winning samples and their live counts
    last_slot = slot;
    for (int s = 0; s < SAMPLES; s++) begin
      if (wins(plane, mask, s)) begin
        last_wins++;
        if (index[s] != slot[1:0]) begin
          slot_live[index[s]]--;
          slot_live[slot]++;
          index[s] = slot[1:0];
        end
      end
    end
  endfunction

  function int live_slots();
    int count;
    count = 0;
    for (int i = 0; i < SLOTS; i++)
      count += slot_live[i] != 0;
    return count;
  endfunction

  // block record, low bits first
  function logic [RECORD_BITS-1:0] record_bits();
    logic [RECORD_BITS-1:0] bits;
    longint corner;

    bits = '0;
    if (raw) begin
      for (int s = 0; s < SAMPLES; s++)
        bits[16*s +: 16] = raw_depth[s];
      return bits;
    end

    for (int i = 0; i < SLOTS; i++) begin
      if (slot_live[i] != 0) begin
        corner = plane_sum(slot_plane[i], 8 * (block % 4), 8 * (block / 4));
        bits[102*i +: 38] = corner[37:0];
        bits[102*i + 38 +: 32] = slot_plane[i].dzdx;
        bits[102*i + 70 +: 32] = slot_plane[i].dzdy;
      end
    end
    for (int s = 0; s < SAMPLES; s++)
      bits[408 + 2*s +: 2] = index[s];
    return bits;
  endfunction

  function string outcome_text();
    case (last_outcome)
      MATCHED: return $sformatf("matched slot %0d, %0d wins", last_slot, last_wins);
      ALLOCATED: return $sformatf("allocated slot %0d, %0d wins", last_slot, last_wins);
      FIFTH_WON: return $sformatf("fifth plane, %0d wins, raw", last_wins);
      FIFTH_NONE: return "fifth plane, no win";
      default: return $sformatf("raw, %0d wins", last_wins);
    endcase
  endfunction

endclass
