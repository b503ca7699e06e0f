// Record queue
module zru_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [3:0]  push_block,
  input  logic [6:0]  push_id,
  input  logic [63:0] push_mask,
  input  logic        push_eot,
  input  logic [2:0]  push_func,
  input  logic [15:0] push_clear,
  input  logic [31:0] push_z0,
  input  logic [31:0] push_dzdx,
  input  logic [31:0] push_dzdy,

  input  logic        pop,
  output logic        head_valid,
  output logic [3:0]  head_block,
  output logic [6:0]  head_id,
  output logic [63:0] head_mask,
  output logic        head_eot,
  output logic [2:0]  head_func,
  output logic [15:0] head_clear,
  output logic [31:0] head_z0,
  output logic [31:0] head_dzdx,
  output logic [31:0] head_dzdy
);

  localparam int DEPTH = zru_pkg::QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][3:0]  entry_block;
  logic [DEPTH-1:0][6:0]  entry_id;
  logic [DEPTH-1:0][63:0] entry_mask;
  logic [DEPTH-1:0]       entry_eot;
  logic [DEPTH-1:0][2:0]  entry_func;
  logic [DEPTH-1:0][15:0] entry_clear;
  logic [DEPTH-1:0][31:0] entry_z0;
  logic [DEPTH-1:0][31:0] entry_dzdx;
  logic [DEPTH-1:0][31:0] entry_dzdy;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // store pushed records, credits keep the queue from overflowing
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = push & (write_pointer == POINTER_BITS'(entry));

    zru_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [3:0]  block;
    logic [6:0]  id;
    logic [63:0] mask;
    logic        eot;
    logic [2:0]  func;
    logic [15:0] clear;
    logic [31:0] z0;
    logic [31:0] dzdx;
    logic [31:0] dzdy;

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        block <= push_block;
        id <= push_id;
        mask <= push_mask;
        eot <= push_eot;
        func <= push_func;
        clear <= push_clear;
        z0 <= push_z0;
        dzdx <= push_dzdx;
        dzdy <= push_dzdy;
      end
    end

    assign entry_block[entry] = block;
    assign entry_id[entry] = id;
    assign entry_mask[entry] = mask;
    assign entry_eot[entry] = eot;
    assign entry_func[entry] = func;
    assign entry_clear[entry] = clear;
    assign entry_z0[entry] = z0;
    assign entry_dzdx[entry] = dzdx;
    assign entry_dzdy[entry] = dzdy;
  end

  assign head_valid = count != '0;
  assign head_block = entry_block[read_pointer];
  assign head_id = entry_id[read_pointer];
  assign head_mask = entry_mask[read_pointer];
  assign head_eot = entry_eot[read_pointer];
  assign head_func = entry_func[read_pointer];
  assign head_clear = entry_clear[read_pointer];
  assign head_z0 = entry_z0[read_pointer];
  assign head_dzdx = entry_dzdx[read_pointer];
  assign head_dzdy = entry_dzdy[read_pointer];

endmodule
