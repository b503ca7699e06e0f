// Sample index stores of both blocks and banks
module zru_index_store #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // setup of a fresh store
  input  logic                  init_valid,
  input  logic [1:0]            init_store,

  // winning samples at the compare stage
  input  logic                  write_valid,
  input  logic [1:0]            write_store,
  input  logic [5:0]            write_base,
  input  logic [LANES-1:0]      write_win,
  input  logic [1:0]            write_slot,

  // read stage
  input  logic [1:0]            read_store,
  input  logic [5:0]            read_base,
  output logic [LANES-1:0][1:0] read_slot,

  // drain
  input  logic [1:0]            drain_store,
  output logic [127:0]          drain_index
);

  logic [3:0][63:0][1:0] index;

  // decode the samples that the winning lanes write
  logic [63:0] write_hit;

  // Each sample compares its own number with the step's lanes, so every
  // part select is constant and every tool reads the loop alike.
  always_comb begin
    write_hit = '0;
    for (int sample = 0; sample < 64; sample++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane <= sample && write_base == 6'(sample - lane)) begin
          write_hit[sample] = write_hit[sample] | write_win[lane];
        end
      end
    end
  end

  // every index of a fresh store points to the clear plane in slot 0
  for (genvar store = 0; store < 4; store++) begin : g_store
    logic store_init;
    logic store_write;
    logic store_clk;

    assign store_init = init_valid & (init_store == 2'(store));
    assign store_write = write_valid & (write_store == 2'(store)) & (|write_hit);

    zru_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_init | store_write),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic [63:0][1:0] store_index;

    always_ff @(posedge store_clk) begin
      for (int sample = 0; sample < 64; sample++) begin
        if (store_init) begin
          store_index[sample] <= 2'd0;
        end else if (store_write && write_hit[sample]) begin
          store_index[sample] <= write_slot;
        end
      end
    end

    assign index[store] = store_index;
  end

  // read the indices of the step's samples
  logic [63:0][1:0] read_indices;

  assign read_indices = index[read_store];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [5:0] position;

    assign position = read_base + 6'(lane);
    assign read_slot[lane] = read_indices[position];
  end

  assign drain_index = index[drain_store];

endmodule
