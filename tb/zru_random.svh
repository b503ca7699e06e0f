// Seeded random source
class zru_random;

  // A generator of our own keeps stimulus equal across simulators and independent of $urandom seeding.
  logic [63:0] state;

  function new(int seed);
    state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (state == 0)
      state = 64'h1;
    void'(next());
  endfunction

  function logic [63:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // value in lo..hi
  function int range(int lo, int hi);
    logic [63:0] value;
    value = next();
    return lo + int'(value[62:31] % 64'(hi - lo + 1));
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function logic [31:0] word();
    logic [63:0] value;
    value = next();
    return value[47:16];
  endfunction

endclass
