// Ring registers and the settings they have offered the core
class zru_ring_model;

  localparam logic [31:0] ZCFG_RESET = {16'hffff, 13'b0, FUNC_LESS};

  logic [31:0] zcfg;
  settings_t history[$];
  int settled;

  function new();
    zcfg = ZCFG_RESET;
    history.push_back(settings_of(zcfg));
    settled = 0;
  endfunction

  function settings_t settings_of(logic [31:0] value);
    settings_t settings;
    settings.func = value[2:0];
    settings.clear = value[31:16];
    return settings;
  endfunction

  // write packet; only the defined fields are kept
  function void write(logic [7:0] addr, logic [31:0] data);
    if (addr != ADDR_ZCFG)
      return;
    zcfg = {data[31:16], 12'b0, data[3:0]};
    history.push_back(settings_of(zcfg));
  endfunction

  function bit reuse_enable();
    return zcfg[3];
  endfunction

  // data of a read packet leaving the node
  function logic [31:0] read_data(logic [7:0] addr, logic [31:0] data, bit busy);
    if (addr == ADDR_ZCFG)
      return zcfg;
    if (addr == ADDR_ZSTAT)
      return {31'b0, busy};
    return data;
  endfunction

  function void ring_reset();
    zcfg = ZCFG_RESET;
    history.push_back(settings_of(zcfg));
  endfunction

  // the core holds the latest value from now on
  function void settle();
    settled = history.size() - 1;
  endfunction

  // the core holds this value or a later one from now on
  function void settle_from(int index);
    if (index > settled)
      settled = index;
  endfunction

endclass
