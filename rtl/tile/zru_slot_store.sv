// Slot tables of both blocks and banks
module zru_slot_store #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // setup of a fresh store, from the queue head
  input  logic                  init_valid,
  input  logic [1:0]            init_store,
  input  logic [15:0]           init_clear,

  // allocation at the compare stage, from the queue head
  input  logic                  allocate_valid,
  input  logic [1:0]            allocate_store,
  input  logic [3:0]            allocate_slot,
  input  logic [31:0]           record_z0,
  input  logic [31:0]           record_dzdx,
  input  logic [31:0]           record_dzdy,
  input  logic [6:0]            record_id,

  // read stage
  input  logic [1:0]            read_store,
  input  logic [LANES-1:0][1:0] read_slot,
  output logic [LANES-1:0][31:0] read_z0,
  output logic [LANES-1:0][31:0] read_dzdx,
  output logic [LANES-1:0][31:0] read_dzdy,

  // every slot, indexed by {block select, bank} and slot
  output logic [3:0][3:0][31:0] slot_z0,
  output logic [3:0][3:0][31:0] slot_dzdx,
  output logic [3:0][3:0][31:0] slot_dzdy,
  output logic [3:0][3:0][6:0]  slot_id,
  output logic [3:0][3:0]       slot_id_valid
);

  for (genvar store = 0; store < 4; store++) begin : g_store
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        setup;
      logic        allocate;
      logic        write;
      logic [31:0] write_z0;
      logic [31:0] write_dzdx;
      logic [31:0] write_dzdy;
      logic        write_id_valid;

      // a fresh store gets the clear value as a flat plane in slot 0
      if (slot == 0) begin : g_clear
        assign setup = init_valid & (init_store == store);
      end else begin : g_no_clear
        assign setup = 1'b0;
      end

      assign allocate = allocate_valid & (allocate_store == store) & allocate_slot[slot];
      assign write = setup | allocate;
      assign write_z0 = setup ? {init_clear, 16'h0000} : record_z0;
      assign write_dzdx = setup ? 32'h0 : record_dzdx;
      assign write_dzdy = setup ? 32'h0 : record_dzdy;
      assign write_id_valid = ~setup;

      zru_slot u_slot (
        .clk            (clk),
        .scan_en        (scan_en),
        .write          (write),
        .write_z0       (write_z0),
        .write_dzdx     (write_dzdx),
        .write_dzdy     (write_dzdy),
        .write_id       (record_id),
        .write_id_valid (write_id_valid),
        .z0             (slot_z0[store][slot]),
        .dzdx           (slot_dzdx[store][slot]),
        .dzdy           (slot_dzdy[store][slot]),
        .id             (slot_id[store][slot]),
        .id_valid       (slot_id_valid[store][slot])
      );
    end
  end

  // stored plane of each lane
  logic [3:0][31:0] store_z0;
  logic [3:0][31:0] store_dzdx;
  logic [3:0][31:0] store_dzdy;

  assign store_z0 = slot_z0[read_store];
  assign store_dzdx = slot_dzdx[read_store];
  assign store_dzdy = slot_dzdy[read_store];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign read_z0[lane] = store_z0[read_slot[lane]];
    assign read_dzdx[lane] = store_dzdx[read_slot[lane]];
    assign read_dzdy[lane] = store_dzdy[read_slot[lane]];
  end

endmodule
