// Writeback scoreboard
class zru_scoreboard;

  zru_block_record expected[int];
  int current;
  int left_count;
  bit left[BLOCKS];
  int allowed[$];
  bit allowed_set;
  int floor;
  int outstanding;

  bit active[BLOCKS];
  int beat_count[BLOCKS];
  bit raw[BLOCKS];
  logic [RECORD_BITS-1:0] data[BLOCKS];
  int first_cycle[BLOCKS];
  int in_progress;

  int blocks_checked;
  int raw_blocks;
  int beats_seen;
  int tiles_checked;
  int interleaved;

  function new();
    floor = 0;
    blocks_checked = 0;
    raw_blocks = 0;
    beats_seen = 0;
    tiles_checked = 0;
    interleaved = 0;
    drop(0);
  endfunction

  // core reset: blocks in flight are lost
  function void drop(int next_tile);
    expected.delete();
    current = next_tile;
    left_count = 0;
    for (int b = 0; b < BLOCKS; b++)
      left[b] = 1'b0;
    allowed.delete();
    allowed_set = 1'b0;
    outstanding = 0;
    for (int b = 0; b < BLOCKS; b++)
      active[b] = 1'b0;
    in_progress = 0;
  endfunction

  function void expect_block(zru_block_record record);
    expected[record.screen_tile * BLOCKS + record.block] = record;
    outstanding++;
  endfunction

  // One accepted beat; returns a fault, or an empty string. Beats of different blocks may interleave.
  function string beat(logic [BEAT_BITS-1:0] beat_data, logic [3:0] block, bit beat_raw, bit last, int cycle);
    beats_seen++;
    if (in_progress > int'(active[block]))
      interleaved++;
    if (!active[block]) begin
      if (left[block])
        return $sformatf("cycle %0d: block %0d starts again after it has left screen tile %0d, of which %0d blocks have left",
                         cycle, block, current, left_count);
      active[block] = 1'b1;
      in_progress++;
      beat_count[block] = 0;
      raw[block] = beat_raw;
      data[block] = '0;
      first_cycle[block] = cycle;
    end else if (beat_raw != raw[block]) begin
      return $sformatf("cycle %0d: wb_raw changed within block %0d at beat %0d", cycle, block, beat_count[block]);
    end

    if (beat_count[block] >= 4)
      return $sformatf("cycle %0d: block %0d has more than four beats", cycle, block);
    data[block][BEAT_BITS*beat_count[block] +: BEAT_BITS] = beat_data;
    beat_count[block]++;
    if (last != (beat_count[block] == (raw[block] ? 4 : 3)))
      return $sformatf("cycle %0d: block %0d (%s) has wb_last %0d on beat %0d", cycle, block,
                       raw[block] ? "raw" : "compressed", last, beat_count[block] - 1);
    if (!last)
      return "";
    active[block] = 1'b0;
    in_progress--;
    return finish_block(block, cycle);
  endfunction

  function string finish_block(int block, int cycle);
    zru_block_record record;
    int key;
    int agreeing[$];
    int first;
    string text;

    key = current * BLOCKS + block;
    text = $sformatf("cycle %0d: block %0d (%s, beats from cycle %0d) in screen tile %0d: ", cycle, block,
                     raw[block] ? "raw" : "compressed", first_cycle[block], current);
    if (!expected.exists(key))
      return {text, "no end-of-tile record of this block has been accepted"};
    record = expected[key];

    // keep the settings that this block agrees with
    first = -1;
    foreach (record.setting[c]) begin
      if (record.setting[c] >= floor && (!allowed_set || still_allowed(record.setting[c]))) begin
        if (first < 0)
          first = c;
        if (record.raw[c] == raw[block] && record.bits[c] == data[block])
          agreeing.push_back(record.setting[c]);
      end
    end
    if (agreeing.size() == 0)
      return {text, mismatch(record, first < 0 ? 0 : first, block)};

    allowed = agreeing;
    allowed_set = 1'b1;
    expected.delete(key);
    left[block] = 1'b1;
    left_count++;
    outstanding--;
    blocks_checked++;
    raw_blocks += raw[block];

    // screen tile complete
    if (left_count == BLOCKS) begin
      floor = allowed[0];
      foreach (allowed[i])
        floor = allowed[i] < floor ? allowed[i] : floor;
      tiles_checked++;
      current++;
      left_count = 0;
      for (int b = 0; b < BLOCKS; b++)
        left[b] = 1'b0;
      allowed_set = 1'b0;
    end
    return "";
  endfunction

  function bit still_allowed(int setting);
    foreach (allowed[i])
      if (allowed[i] == setting)
        return 1'b1;
    return 1'b0;
  endfunction

  // differences against one candidate, by beat and word
  function string mismatch(zru_block_record record, int choice, int block);
    string text;
    int shown;
    logic [RECORD_BITS-1:0] wanted;

    wanted = record.bits[choice];
    text = $sformatf("expected %s after %0d records", record.raw[choice] ? "raw" : "compressed", record.records);
    if (record.raw[choice] != raw[block])
      return text;
    shown = 0;
    for (int w = 0; w < RECORD_BITS / 64; w++) begin
      if (wanted[64*w +: 64] != data[block][64*w +: 64] && shown < 6) begin
        text = {text, $sformatf("\n  beat %0d word %0d: expected %016h seen %016h", w / 4, w % 4,
                                wanted[64*w +: 64], data[block][64*w +: 64])};
        shown++;
      end
    end
    if (!raw[block])
      text = {text, slot_differences(wanted, data[block])};
    return text;
  endfunction

  function string slot_differences(logic [RECORD_BITS-1:0] wanted, logic [RECORD_BITS-1:0] seen);
    string text;
    int samples;

    text = "";
    for (int i = 0; i < SLOTS; i++) begin
      if (wanted[102*i +: 102] != seen[102*i +: 102])
        text = {text, $sformatf("\n  slot %0d: expected corner %010h dzdx %08h dzdy %08h, seen %010h %08h %08h", i,
                                wanted[102*i +: 38], wanted[102*i + 38 +: 32], wanted[102*i + 70 +: 32],
                                seen[102*i +: 38], seen[102*i + 38 +: 32], seen[102*i + 70 +: 32])};
    end
    samples = 0;
    for (int s = 0; s < SAMPLES; s++)
      samples += wanted[408 + 2*s +: 2] != seen[408 + 2*s +: 2];
    if (samples != 0)
      text = {text, $sformatf("\n  %0d sample indices differ", samples)};
    return text;
  endfunction

endclass
