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

  // end-of-tile records with empty masks for the blocks still open, but one
  function void fill(logic [6:0] id, int except = -1);
    bit ended[BLOCKS];
    ended = traffic.block_ended;
    for (int b = 0; b < BLOCKS; b++)
      if (!ended[b] && b != except)
        traffic.record(id, b, '0, 1'b1);
  endfunction

endclass
