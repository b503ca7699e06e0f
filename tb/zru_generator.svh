// Screen-tile traffic of the rasterizer
class zru_generator;

  zru_random random;
  zru_traffic traffic;
  int tiles;

  function new(zru_random random, zru_traffic traffic);
    this.random = random;
    this.traffic = traffic;
    tiles = 0;
  endfunction

  // Plane tangent to a surface that falls away from column T/10 of the block, so that planes of different T each
  // come nearest in their own band of columns (depth = base + 0.4*T*T - 8*T*u + dzdy*v, u and v from the corner).
  function plane_t tangent(int block, int tenths, int base, int dzdy, int fraction = 0);
    plane_t plane;
    longint z;
    int cx;
    int cy;

    cx = 8 * (block % 4);
    cy = 8 * (block / 4);
    z = (longint'(base) + 8 * tenths * cx) * 65536 + longint'(tenths) * tenths * 26214 - longint'(dzdy) * cy + fraction;
    plane.z0 = z[31:0];
    plane.dzdx = 32'(-8 * tenths * 65536);
    plane.dzdy = 32'(dzdy);
    return plane;
  endfunction

  function plane_t random_plane(int block);
    plane_t plane;
    int kind;

    kind = random.range(0, 9);
    if (kind < 4)
      return tangent(block, random.range(0, 70), random.range(4000, 50000), random.range(-40, 40) * 4096,
                     random.range(0, 65535));
    if (kind < 7) begin
      plane = flat_plane(16'(random.range(0, 65535)));
      plane.z0[15:0] = 16'(random.range(0, 65535));
      return plane;
    end
    if (kind == 7)
      return flat_plane(random.chance(50) ? 16'hffff : 16'h0000);

    // steep planes that clamp at both ends
    plane.z0 = random.word();
    plane.dzdx = 32'(random.range(-32768, 32767)) << random.range(4, 15);
    plane.dzdy = 32'(random.range(-32768, 32767)) << random.range(4, 15);
    return plane;
  endfunction

  function logic [63:0] random_mask();
    logic [63:0] mask;
    case (random.range(0, 11))
      0, 1, 2: mask = '1;
      3: mask = '0;
      4: mask = 64'h1 << random.range(0, 63);
      5: mask = 64'hff << (8 * random.range(0, 7));
      6: mask = 64'h0101010101010101 << random.range(0, 7);
      7: mask = quadrant(random.range(0, 3));
      8: mask = {random.word(), random.word()} & {random.word(), random.word()};
      9: mask = {random.word(), random.word()} | {random.word(), random.word()};
      default: mask = {random.word(), random.word()};
    endcase
    return mask;
  endfunction

  function logic [63:0] quadrant(int number);
    logic [63:0] mask;
    mask = '0;
    for (int s = 0; s < SAMPLES; s++)
      mask[s] = (s % 8) / 4 == number % 2 && (s / 8) / 4 == number / 2;
    return mask;
  endfunction

  // Six records per block in rounds over blocks 0 to 15, so that every tile gets an even share. Two blocks of
  // eight go raw through five tangent planes; the others keep four.
  function void workload_tile(bit quarter);
    logic [6:0] id[BLOCKS][6];
    int raw_first;
    int raw_second;
    int base;
    int dzdy;
    int plane;
    int compressed_tenths[4] = '{5, 25, 45, 65};
    int compressed_order[6] = '{0, 1, 2, 3, 1, 3};
    int raw_tenths[6] = '{5, 20, 35, 50, 65, 30};

    raw_first = tiles % 8;
    raw_second = 8 + (tiles + 3) % 8;
    for (int b = 0; b < BLOCKS; b++) begin
      base = random.range(18000, 30000);
      dzdy = random.range(-20, 20) * 4096;
      if (b == raw_first || b == raw_second) begin
        for (int p = 0; p < 6; p++)
          id[b][p] = traffic.new_plane(tangent(b, raw_tenths[p], p == 5 ? base - 40 : base, dzdy, random.range(0, 65535)));
      end else begin
        for (int p = 0; p < 4; p++)
          id[b][p] = traffic.new_plane(tangent(b, compressed_tenths[p], base, dzdy, random.range(0, 65535)));
      end
    end

    for (int round = 0; round < 6; round++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        plane = (b == raw_first || b == raw_second) ? round : compressed_order[round];
        traffic.record(id[b][plane], b, quarter ? quadrant(round + b) : '1, round == 5);
      end
    end
    tiles++;
  endfunction

  // Every block goes raw through a staircase of five tangent planes and a sixth below them, so that every tile
  // has eight beats to send.
  function void raw_tile();
    logic [6:0] id[BLOCKS][6];
    int tenths[6] = '{5, 20, 35, 50, 65, 30};
    int base;
    int dzdy;

    for (int b = 0; b < BLOCKS; b++) begin
      base = random.range(18000, 30000);
      dzdy = random.range(-20, 20) * 4096;
      for (int p = 0; p < 6; p++)
        id[b][p] = traffic.new_plane(tangent(b, tenths[p], p == 5 ? base - 40 : base, dzdy, random.range(0, 65535)));
    end
    for (int round = 0; round < 6; round++)
      for (int b = 0; b < BLOCKS; b++)
        traffic.record(id[b][round], b, '1, round == 5);
    tiles++;
  endfunction

  // one full-coverage record per block
  function void sparse_tile();
    for (int b = 0; b < BLOCKS; b++)
      traffic.record(traffic.new_plane(tangent(b, random.range(0, 70), random.range(10000, 40000), 0)), b, '1, 1'b1);
    tiles++;
  endfunction

  // Random records in random block order; plane IDs are matched, reused and set up again at random. A quarter of
  // the blocks open with a staircase of five tangent planes, so that raw blocks meet random records too.
  function void random_tile(int most);
    int left[BLOCKS];
    int stairs[BLOCKS];
    int base[BLOCKS];
    logic [6:0] named[BLOCKS][$];
    int total;
    int b;
    logic [6:0] id;

    total = 0;
    for (int i = 0; i < BLOCKS; i++) begin
      stairs[i] = random.chance(25) ? 5 : 0;
      base[i] = random.range(10000, 40000);
      left[i] = stairs[i] + random.range(1, most);
      total += left[i];
    end

    while (total != 0) begin
      b = random.range(0, BLOCKS - 1);
      while (left[b] == 0)
        b = (b + 1) % BLOCKS;

      // pick the plane
      if (stairs[b] != 0) begin
        id = traffic.new_plane(tangent(b, 65 - 15 * stairs[b] + 15, base[b], 0, random.range(0, 65535)));
        named[b].push_back(id);
        stairs[b]--;
        left[b]--;
        total--;
        traffic.record(id, b, '1, 1'b0);
        continue;
      end
      if (named[b].size() != 0 && random.chance(30)) begin
        id = named[b][random.range(0, named[b].size() - 1)];
        if (random.chance(10))
          traffic.setup(id, random_plane(b));
      end else begin
        id = traffic.new_plane(random_plane(b));
        named[b].push_back(id);
      end

      left[b]--;
      total--;
      traffic.record(id, b, random_mask(), left[b] == 0);
    end
    tiles++;
  endfunction

  // Plane with DEPTH at block column COLUMN and row ROW whose sum sits on a rounding step, one unit below it
  // (high) or exactly on it. With whole-number slopes that holds at every sample, with a fraction in x along
  // the column and with one in y along the row. An evaluator that is off by any amount towards the step there
  // returns another depth. Keep DEPTH in 6000 to 59000 and the slopes under 91, so that z0 stays in range.
  function plane_t step_plane(int block, int depth, int dzdx, int dzdy, bit high, int fraction_x = 0,
                              int fraction_y = 0, int column = 0, int row = 0);
    plane_t plane;
    longint dx;
    longint dy;
    longint z;

    dx = longint'(dzdx) * 65536 + fraction_x;
    dy = longint'(dzdy) * 65536 + fraction_y;
    z = longint'(depth) * 65536 - dx * (8 * (block % 4) + column) - dy * (8 * (block / 4) + row);
    plane.z0 = 32'(high ? z + 32'h7fff : z - 32'h8000);
    plane.dzdx = dx[31:0];
    plane.dzdy = dy[31:0];
    return plane;
  endfunction

  // step plane on a random sample that MASK covers, with fraction bits in x for half the planes and in y for a
  // quarter
  function plane_t random_step_plane(int block, logic [63:0] mask);
    int sample;
    int kind;

    if (mask == '0)
      mask = '1;
    sample = random.range(0, 63);
    while (!mask[sample])
      sample = (sample + 1) % SAMPLES;
    kind = random.range(0, 3);
    return step_plane(block, random.range(6000, 59000), random.range(-90, 90), random.range(-90, 90),
                      random.chance(50), kind >= 2 ? random.range(1, 65535) : 0,
                      kind == 1 ? random.range(1, 65535) : 0, sample % 8, sample / 8);
  endfunction

  // Four step planes per block, then a fifth that wins one sample, so that the block goes raw and every stored
  // depth reaches the RAM. Half the blocks end there, with each plane's step on a sample that it still owns.
  // The others take eight raw records, one on each column or row of the block with its step along it, which
  // leave the records' own depths. Meant for the compare function always.
  function void step_raw_tile();
    logic [6:0] id[BLOCKS][13];
    logic [63:0] masks[4] = '{'1, 64'hffffffff00000000, 64'h0f0f0f0f0f0f0f0f, 64'h00ff00ff00ff00ff};
    logic [63:0] owned[4] = '{64'h00000000f000f000, 64'hf000f00000000000, 64'h0f000f000f000f00,
                              64'h00ff00ff00ff00ff};
    logic [63:0] fifth_mask[BLOCKS];
    logic [63:0] line_mask[8];
    bit ends[BLOCKS];
    bit rows;

    // lines of the raw records
    rows = (tiles / 2) % 2 == 1;
    for (int line = 0; line < 8; line++)
      line_mask[line] = rows ? 64'hff << (8 * line) : 64'h0101010101010101 << line;

    // The blocks that go on share the first four planes of their neighbour, so that a screen tile sets up
    // fewer than 128 planes and no ID is set up again within it.
    for (int b = 0; b < BLOCKS; b++) begin
      ends[b] = (b + tiles) % 2 == 0;
      fifth_mask[b] = 64'h1 << random.range(0, 63);
      if (ends[b]) begin
        for (int p = 0; p < 4; p++)
          id[b][p] = traffic.new_plane(random_step_plane(b, owned[p] & ~fifth_mask[b]));
      end
    end
    for (int b = 0; b < BLOCKS; b++) begin
      if (!ends[b]) begin
        for (int p = 0; p < 4; p++)
          id[b][p] = id[b ^ 1][p];
      end
      id[b][4] = traffic.new_plane(random_step_plane(b, fifth_mask[b]));
      if (!ends[b]) begin
        for (int line = 0; line < 8; line++)
          id[b][5 + line] = traffic.new_plane(step_plane(b, random.range(6000, 59000), random.range(-90, 90),
                                                         random.range(-90, 90), random.chance(50),
                                                         rows ? 0 : random.range(1, 65535),
                                                         rows ? random.range(1, 65535) : 0, line, line));
      end
    end

    for (int round = 0; round < 13; round++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (round < 4)
          traffic.record(id[b][round], b, masks[round], 1'b0);
        else if (round == 4)
          traffic.record(id[b][round], b, fifth_mask[b], ends[b]);
        else if (!ends[b])
          traffic.record(id[b][round], b, line_mask[round - 5], round == 12);
      end
    end
    tiles++;
  endfunction

  // Every record ties with the plane that it meets: all planes of a block give one depth at every sample, from
  // both sides of the rounding step. After slots 0 to 3 fill, the record of A takes back the samples of C,
  // and C, now free in slot 2 alone, is taken again twice, which must never raise the fifth-plane flag. Each
  // tile gets these last four records of one block in a row, so that a flag would hold the next one. Meant
  // for less or equal and greater or equal.
  function void tie_tile();
    logic [6:0] a[BLOCKS];
    logic [6:0] b_id[BLOCKS];
    logic [6:0] c[BLOCKS];
    logic [6:0] d[BLOCKS];
    int depth;
    int dzdx;
    int dzdy;
    bit side;
    logic [63:0] rows_2_3 = 64'h00000000ffff0000;

    for (int b = 0; b < BLOCKS; b++) begin
      depth = random.range(6000, 59000);
      dzdx = random.range(-90, 90);
      dzdy = random.range(-90, 90);
      side = random.chance(50);
      a[b] = traffic.new_plane(step_plane(b, depth, dzdx, dzdy, side));
      b_id[b] = traffic.new_plane(step_plane(b, depth, dzdx, dzdy, side));
      c[b] = traffic.new_plane(step_plane(b, depth, dzdx, dzdy, !side));
      d[b] = traffic.new_plane(step_plane(b, depth, dzdx, dzdy, !side));
    end

    for (int b = 0; b < BLOCKS; b++)
      traffic.record(a[b], b, '1, 1'b0);
    for (int b = 0; b < BLOCKS; b++)
      traffic.record(b_id[b], b, 64'h000000000000ffff, 1'b0);
    for (int b = 0; b < BLOCKS; b++)
      traffic.record(c[b], b, rows_2_3, 1'b0);
    for (int b = 0; b < BLOCKS; b++)
      traffic.record(d[b], b, 64'h0000ffff00000000, 1'b0);
    for (int half = 0; half < 2; half++) begin
      for (int step = 0; step < 4; step++) begin
        for (int b = 8 * half; b < 8 * half + 8; b++)
          traffic.record(step % 2 == 0 ? a[b] : c[b], b, rows_2_3, step == 3);
      end
    end
    tiles++;
  endfunction

  // PLANE with one bit of {z0, dzdx, dzdy} inverted, bit 0 being the lowest of dzdy
  function plane_t flip(plane_t plane, int bit_number);
    logic [95:0] bits;
    bits = plane;
    bits[bit_number] = ~bits[bit_number];
    return plane_t'(bits);
  endfunction

  // Every block takes a plane, that plane set up again unchanged, and two more records of it, so that no
  // record reports a reuse
  function void equal_tile();
    logic [6:0] id[BLOCKS];
    plane_t plane[BLOCKS];

    for (int b = 0; b < BLOCKS; b++) begin
      plane[b] = tangent(b, random.range(0, 70), random.range(10000, 40000), random.range(-20, 20) * 4096);
      id[b] = traffic.new_plane(plane[b]);
      traffic.record(id[b], b, random_mask(), 1'b0);
    end
    for (int b = 0; b < BLOCKS; b++) begin
      traffic.setup(id[b], plane[b]);
      traffic.record(id[b], b, random_mask(), 1'b0);
    end
    for (int b = 0; b < BLOCKS; b++)
      traffic.record(id[b], b, random_mask(), 1'b1);
    tiles++;
  endfunction

  // end-of-tile records with empty masks for the blocks still open, but one
  function void fill(logic [6:0] id, int except = -1);
    bit ended[BLOCKS];
    ended = traffic.block_ended;
    for (int b = 0; b < BLOCKS; b++)
      if (!ended[b] && b != except)
        traffic.record(id, b, '0, 1'b1);
  endfunction

endclass
