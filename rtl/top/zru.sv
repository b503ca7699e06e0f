// Potosi-ZRU top level
module zru
  import zru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic [7:0]            ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic [7:0]            ring_out_addr,
  output logic [31:0]           ring_out_data,
  input  logic                  rs_pl_valid,
  output logic                  rs_pl_ready,
  input  logic [6:0]            rs_pl_id,
  input  logic [31:0]           rs_pl_z0,
  input  logic [31:0]           rs_pl_dzdx,
  input  logic [31:0]           rs_pl_dzdy,
  input  logic                  rs_cv_valid,
  output logic                  rs_cv_ready,
  input  logic [6:0]            rs_cv_id,
  input  logic [3:0]            rs_cv_block,
  input  logic [63:0]           rs_cv_mask,
  input  logic                  rs_cv_eot,
  output logic                  wb_valid,
  input  logic                  wb_ready,
  output logic [255:0]          wb_data,
  output logic [3:0]            wb_block,
  output logic                  wb_raw,
  output logic                  wb_last,
  input  logic                  scan_en,
  // Core and ring chains are stitched after placement, so their inputs have
  // no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ZRU_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ZRU_CHAINS-1:0] scan_out
);

  logic         core_rst_n;
  logic         ring_sync_rst_n;
  logic [2:0]   settings_func;
  logic [15:0]  settings_clear;
  logic         settings_valid;
  logic         check_enable;
  logic         reuse_mismatch;
  logic         read_enable;
  logic         read_reuse;
  logic [31:0]  node_data;
  logic [7:0]   reuse_flag;
  logic         plane_ren;
  logic [6:0]   plane_raddr;
  logic [63:0]  plane_rdata_0;
  logic [31:0]  plane_rdata_dzdy;
  logic [31:0]  unused_plane_rdata;
  logic         plane_wen;
  logic [6:0]   plane_waddr;
  logic [95:0]  plane_wdata;
  logic [7:0]   credit_return;
  logic         link_valid;
  logic [3:0]   link_block;
  logic [6:0]   link_id;
  logic [63:0]  link_mask;
  logic         link_eot;
  logic [2:0]   link_func;
  logic [15:0]  link_clear;
  logic [31:0]  link_z0;
  logic [31:0]  link_dzdx;
  logic [31:0]  link_dzdy;
  logic         feed_north_valid [4];
  logic         feed_south_valid [4];
  logic         feed_east_valid [4];
  logic [3:0]   feed_block [4];
  logic [6:0]   feed_id [4];
  logic [63:0]  feed_mask [4];
  logic         feed_eot [4];
  logic [2:0]   feed_func [4];
  logic [15:0]  feed_clear [4];
  logic [31:0]  feed_z0 [4];
  logic [31:0]  feed_dzdx [4];
  logic [31:0]  feed_dzdy [4];
  logic [7:0]   rec_credit;
  logic         ram_ren [8];
  logic [5:0]   ram_raddr [8];
  logic [63:0]  ram_rdata [8];
  logic         ram_wen [8];
  logic [5:0]   ram_waddr [8];
  logic [63:0]  ram_wdata [8];
  logic [3:0]   ram_wmask [8];
  logic         dr_valid [8];
  logic [63:0]  dr_data [8];
  logic [3:0]   dr_block [8];
  logic         dr_raw [8];
  logic         dr_last [8];
  logic         dr_credit [8];
  logic         stream_valid [4];
  logic         stream_ready [4];
  logic [255:0] stream_data [4];
  logic [3:0]   stream_block [4];
  logic         stream_raw [4];
  logic         stream_last [4];
  logic [1:0]   stream_words [4];
  logic         unused_west_ready;
  logic [3:1]   screen_parity;
  logic         unused_west_parity;

  // synchronize both resets
  zru_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  zru_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  zru_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (node_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .func           (settings_func),
    .clear          (settings_clear),
    .settings_valid (settings_valid),
    .check_enable   (check_enable),
    .reuse_mismatch (reuse_mismatch),
    .read_enable    (read_enable),
    .read_reuse     (read_reuse)
  );

  // The reuse bits of ZCFG and ZSTAT are read into registers of their own
  // and merged at the port, so that the passed data keeps its registers.
  assign ring_out_data = node_data | {28'd0, read_enable, 1'b0, read_reuse, 1'b0};

  zru_reuse_collect u_reuse_collect (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tile_flag (reuse_flag),
    .enable    (check_enable),
    .mismatch  (reuse_mismatch)
  );

  zru_link_in u_link_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rs_pl_valid    (rs_pl_valid),
    .rs_pl_ready    (rs_pl_ready),
    .rs_pl_id       (rs_pl_id),
    .rs_pl_z0       (rs_pl_z0),
    .rs_pl_dzdx     (rs_pl_dzdx),
    .rs_pl_dzdy     (rs_pl_dzdy),
    .rs_cv_valid    (rs_cv_valid),
    .rs_cv_ready    (rs_cv_ready),
    .rs_cv_id       (rs_cv_id),
    .rs_cv_block    (rs_cv_block),
    .rs_cv_mask     (rs_cv_mask),
    .rs_cv_eot      (rs_cv_eot),
    .settings_func  (settings_func),
    .settings_clear (settings_clear),
    .settings_valid (settings_valid),
    .plane_ren      (plane_ren),
    .plane_raddr    (plane_raddr),
    .plane_rdata    ({plane_rdata_dzdy, plane_rdata_0}),
    .plane_wen      (plane_wen),
    .plane_waddr    (plane_waddr),
    .plane_wdata    (plane_wdata),
    .credit_return  (credit_return),
    .rec_valid      (link_valid),
    .rec_block      (link_block),
    .rec_id         (link_id),
    .rec_mask       (link_mask),
    .rec_eot        (link_eot),
    .rec_func       (link_func),
    .rec_clear      (link_clear),
    .rec_z0         (link_z0),
    .rec_dzdx       (link_dzdx),
    .rec_dzdy       (link_dzdy)
  );

  // keep z0 and dzdx in the first plane macro, dzdy in the second
  zru_plane_ram u_plane_ram_0 (
    .clk   (clk),
    .ren   (plane_ren),
    .raddr (plane_raddr),
    .rdata (plane_rdata_0),
    .wen   (plane_wen),
    .waddr (plane_waddr),
    .wdata (plane_wdata[63:0])
  );

  zru_plane_ram u_plane_ram_1 (
    .clk   (clk),
    .ren   (plane_ren),
    .raddr (plane_raddr),
    .rdata ({unused_plane_rdata, plane_rdata_dzdy}),
    .wen   (plane_wen),
    .waddr (plane_waddr),
    .wdata ({32'd0, plane_wdata[95:64]})
  );

  // return each tile's credits west, one register per column
  for (genvar tile = 0; tile < 8; tile++) begin : g_credit
    localparam int COLUMN = tile % 4;

    logic [COLUMN:0] credit_pipe;

    if (COLUMN == 0) begin : g_near
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          credit_pipe <= 1'b0;
        end else begin
          credit_pipe <= rec_credit[tile];
        end
      end
    end else begin : g_far
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          credit_pipe <= '0;
        end else begin
          credit_pipe <= {rec_credit[tile], credit_pipe[COLUMN:1]};
        end
      end
    end

    assign credit_return[tile] = credit_pipe[0];
  end

  // feed column 0
  zru_feeder #(.COLUMN(0)) u_feeder_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (link_valid),
    .in_block    (link_block),
    .in_id       (link_id),
    .in_mask     (link_mask),
    .in_eot      (link_eot),
    .in_func     (link_func),
    .in_clear    (link_clear),
    .in_z0       (link_z0),
    .in_dzdx     (link_dzdx),
    .in_dzdy     (link_dzdy),
    .north_valid (feed_north_valid[0]),
    .south_valid (feed_south_valid[0]),
    .east_valid  (feed_east_valid[0]),
    .out_block   (feed_block[0]),
    .out_id      (feed_id[0]),
    .out_mask    (feed_mask[0]),
    .out_eot     (feed_eot[0]),
    .out_func    (feed_func[0]),
    .out_clear   (feed_clear[0]),
    .out_z0      (feed_z0[0]),
    .out_dzdx    (feed_dzdx[0]),
    .out_dzdy    (feed_dzdy[0])
  );

  // feed column 1
  zru_feeder #(.COLUMN(1)) u_feeder_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (feed_east_valid[0]),
    .in_block    (feed_block[0]),
    .in_id       (feed_id[0]),
    .in_mask     (feed_mask[0]),
    .in_eot      (feed_eot[0]),
    .in_func     (feed_func[0]),
    .in_clear    (feed_clear[0]),
    .in_z0       (feed_z0[0]),
    .in_dzdx     (feed_dzdx[0]),
    .in_dzdy     (feed_dzdy[0]),
    .north_valid (feed_north_valid[1]),
    .south_valid (feed_south_valid[1]),
    .east_valid  (feed_east_valid[1]),
    .out_block   (feed_block[1]),
    .out_id      (feed_id[1]),
    .out_mask    (feed_mask[1]),
    .out_eot     (feed_eot[1]),
    .out_func    (feed_func[1]),
    .out_clear   (feed_clear[1]),
    .out_z0      (feed_z0[1]),
    .out_dzdx    (feed_dzdx[1]),
    .out_dzdy    (feed_dzdy[1])
  );

  // feed column 2
  zru_feeder #(.COLUMN(2)) u_feeder_2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (feed_east_valid[1]),
    .in_block    (feed_block[1]),
    .in_id       (feed_id[1]),
    .in_mask     (feed_mask[1]),
    .in_eot      (feed_eot[1]),
    .in_func     (feed_func[1]),
    .in_clear    (feed_clear[1]),
    .in_z0       (feed_z0[1]),
    .in_dzdx     (feed_dzdx[1]),
    .in_dzdy     (feed_dzdy[1]),
    .north_valid (feed_north_valid[2]),
    .south_valid (feed_south_valid[2]),
    .east_valid  (feed_east_valid[2]),
    .out_block   (feed_block[2]),
    .out_id      (feed_id[2]),
    .out_mask    (feed_mask[2]),
    .out_eot     (feed_eot[2]),
    .out_func    (feed_func[2]),
    .out_clear   (feed_clear[2]),
    .out_z0      (feed_z0[2]),
    .out_dzdx    (feed_dzdx[2]),
    .out_dzdy    (feed_dzdy[2])
  );

  // feed column 3
  zru_feeder #(.COLUMN(3)) u_feeder_3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (feed_east_valid[2]),
    .in_block    (feed_block[2]),
    .in_id       (feed_id[2]),
    .in_mask     (feed_mask[2]),
    .in_eot      (feed_eot[2]),
    .in_func     (feed_func[2]),
    .in_clear    (feed_clear[2]),
    .in_z0       (feed_z0[2]),
    .in_dzdx     (feed_dzdx[2]),
    .in_dzdy     (feed_dzdy[2]),
    .north_valid (feed_north_valid[3]),
    .south_valid (feed_south_valid[3]),
    .east_valid  (feed_east_valid[3]),
    .out_block   (feed_block[3]),
    .out_id      (feed_id[3]),
    .out_mask    (feed_mask[3]),
    .out_eot     (feed_eot[3]),
    .out_func    (feed_func[3]),
    .out_clear   (feed_clear[3]),
    .out_z0      (feed_z0[3]),
    .out_dzdx    (feed_dzdx[3]),
    .out_dzdy    (feed_dzdy[3])
  );

  // connect tile 0 to its raw RAM
  zru_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (feed_north_valid[0]),
    .rec_block  (feed_block[0]),
    .rec_id     (feed_id[0]),
    .rec_eot    (feed_eot[0]),
    .rec_mask   (feed_mask[0]),
    .rec_func   (feed_func[0]),
    .rec_clear  (feed_clear[0]),
    .rec_z0     (feed_z0[0]),
    .rec_dzdx   (feed_dzdx[0]),
    .rec_dzdy   (feed_dzdy[0]),
    .rec_credit (rec_credit[0]),
    .ram_ren    (ram_ren[0]),
    .ram_raddr  (ram_raddr[0]),
    .ram_rdata  (ram_rdata[0]),
    .ram_wen    (ram_wen[0]),
    .ram_waddr  (ram_waddr[0]),
    .ram_wdata  (ram_wdata[0]),
    .ram_wmask  (ram_wmask[0]),
    .dr_valid   (dr_valid[0]),
    .dr_data    (dr_data[0]),
    .dr_block   (dr_block[0]),
    .dr_raw     (dr_raw[0]),
    .dr_last    (dr_last[0]),
    .dr_credit  (dr_credit[0]),
    .reuse_flag (reuse_flag[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  zru_raw_ram u_raw_ram_0 (
    .clk   (clk),
    .ren   (ram_ren[0]),
    .raddr (ram_raddr[0]),
    .rdata (ram_rdata[0]),
    .wen   (ram_wen[0]),
    .waddr (ram_waddr[0]),
    .wdata (ram_wdata[0]),
    .wmask (ram_wmask[0])
  );

  // connect tile 1 to its raw RAM
  zru_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (feed_north_valid[1]),
    .rec_block  (feed_block[1]),
    .rec_id     (feed_id[1]),
    .rec_eot    (feed_eot[1]),
    .rec_mask   (feed_mask[1]),
    .rec_func   (feed_func[1]),
    .rec_clear  (feed_clear[1]),
    .rec_z0     (feed_z0[1]),
    .rec_dzdx   (feed_dzdx[1]),
    .rec_dzdy   (feed_dzdy[1]),
    .rec_credit (rec_credit[1]),
    .ram_ren    (ram_ren[1]),
    .ram_raddr  (ram_raddr[1]),
    .ram_rdata  (ram_rdata[1]),
    .ram_wen    (ram_wen[1]),
    .ram_waddr  (ram_waddr[1]),
    .ram_wdata  (ram_wdata[1]),
    .ram_wmask  (ram_wmask[1]),
    .dr_valid   (dr_valid[1]),
    .dr_data    (dr_data[1]),
    .dr_block   (dr_block[1]),
    .dr_raw     (dr_raw[1]),
    .dr_last    (dr_last[1]),
    .dr_credit  (dr_credit[1]),
    .reuse_flag (reuse_flag[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  zru_raw_ram u_raw_ram_1 (
    .clk   (clk),
    .ren   (ram_ren[1]),
    .raddr (ram_raddr[1]),
    .rdata (ram_rdata[1]),
    .wen   (ram_wen[1]),
    .waddr (ram_waddr[1]),
    .wdata (ram_wdata[1]),
    .wmask (ram_wmask[1])
  );

  // connect tile 2 to its raw RAM
  zru_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (feed_north_valid[2]),
    .rec_block  (feed_block[2]),
    .rec_id     (feed_id[2]),
    .rec_eot    (feed_eot[2]),
    .rec_mask   (feed_mask[2]),
    .rec_func   (feed_func[2]),
    .rec_clear  (feed_clear[2]),
    .rec_z0     (feed_z0[2]),
    .rec_dzdx   (feed_dzdx[2]),
    .rec_dzdy   (feed_dzdy[2]),
    .rec_credit (rec_credit[2]),
    .ram_ren    (ram_ren[2]),
    .ram_raddr  (ram_raddr[2]),
    .ram_rdata  (ram_rdata[2]),
    .ram_wen    (ram_wen[2]),
    .ram_waddr  (ram_waddr[2]),
    .ram_wdata  (ram_wdata[2]),
    .ram_wmask  (ram_wmask[2]),
    .dr_valid   (dr_valid[2]),
    .dr_data    (dr_data[2]),
    .dr_block   (dr_block[2]),
    .dr_raw     (dr_raw[2]),
    .dr_last    (dr_last[2]),
    .dr_credit  (dr_credit[2]),
    .reuse_flag (reuse_flag[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  zru_raw_ram u_raw_ram_2 (
    .clk   (clk),
    .ren   (ram_ren[2]),
    .raddr (ram_raddr[2]),
    .rdata (ram_rdata[2]),
    .wen   (ram_wen[2]),
    .waddr (ram_waddr[2]),
    .wdata (ram_wdata[2]),
    .wmask (ram_wmask[2])
  );

  // connect tile 3 to its raw RAM
  zru_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (feed_north_valid[3]),
    .rec_block  (feed_block[3]),
    .rec_id     (feed_id[3]),
    .rec_eot    (feed_eot[3]),
    .rec_mask   (feed_mask[3]),
    .rec_func   (feed_func[3]),
    .rec_clear  (feed_clear[3]),
    .rec_z0     (feed_z0[3]),
    .rec_dzdx   (feed_dzdx[3]),
    .rec_dzdy   (feed_dzdy[3]),
    .rec_credit (rec_credit[3]),
    .ram_ren    (ram_ren[3]),
    .ram_raddr  (ram_raddr[3]),
    .ram_rdata  (ram_rdata[3]),
    .ram_wen    (ram_wen[3]),
    .ram_waddr  (ram_waddr[3]),
    .ram_wdata  (ram_wdata[3]),
    .ram_wmask  (ram_wmask[3]),
    .dr_valid   (dr_valid[3]),
    .dr_data    (dr_data[3]),
    .dr_block   (dr_block[3]),
    .dr_raw     (dr_raw[3]),
    .dr_last    (dr_last[3]),
    .dr_credit  (dr_credit[3]),
    .reuse_flag (reuse_flag[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  zru_raw_ram u_raw_ram_3 (
    .clk   (clk),
    .ren   (ram_ren[3]),
    .raddr (ram_raddr[3]),
    .rdata (ram_rdata[3]),
    .wen   (ram_wen[3]),
    .waddr (ram_waddr[3]),
    .wdata (ram_wdata[3]),
    .wmask (ram_wmask[3])
  );

  // connect tile 4 to its raw RAM
  zru_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (feed_south_valid[0]),
    .rec_block  (feed_block[0]),
    .rec_id     (feed_id[0]),
    .rec_eot    (feed_eot[0]),
    .rec_mask   (feed_mask[0]),
    .rec_func   (feed_func[0]),
    .rec_clear  (feed_clear[0]),
    .rec_z0     (feed_z0[0]),
    .rec_dzdx   (feed_dzdx[0]),
    .rec_dzdy   (feed_dzdy[0]),
    .rec_credit (rec_credit[4]),
    .ram_ren    (ram_ren[4]),
    .ram_raddr  (ram_raddr[4]),
    .ram_rdata  (ram_rdata[4]),
    .ram_wen    (ram_wen[4]),
    .ram_waddr  (ram_waddr[4]),
    .ram_wdata  (ram_wdata[4]),
    .ram_wmask  (ram_wmask[4]),
    .dr_valid   (dr_valid[4]),
    .dr_data    (dr_data[4]),
    .dr_block   (dr_block[4]),
    .dr_raw     (dr_raw[4]),
    .dr_last    (dr_last[4]),
    .dr_credit  (dr_credit[4]),
    .reuse_flag (reuse_flag[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  zru_raw_ram u_raw_ram_4 (
    .clk   (clk),
    .ren   (ram_ren[4]),
    .raddr (ram_raddr[4]),
    .rdata (ram_rdata[4]),
    .wen   (ram_wen[4]),
    .waddr (ram_waddr[4]),
    .wdata (ram_wdata[4]),
    .wmask (ram_wmask[4])
  );

  // connect tile 5 to its raw RAM
  zru_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (feed_south_valid[1]),
    .rec_block  (feed_block[1]),
    .rec_id     (feed_id[1]),
    .rec_eot    (feed_eot[1]),
    .rec_mask   (feed_mask[1]),
    .rec_func   (feed_func[1]),
    .rec_clear  (feed_clear[1]),
    .rec_z0     (feed_z0[1]),
    .rec_dzdx   (feed_dzdx[1]),
    .rec_dzdy   (feed_dzdy[1]),
    .rec_credit (rec_credit[5]),
    .ram_ren    (ram_ren[5]),
    .ram_raddr  (ram_raddr[5]),
    .ram_rdata  (ram_rdata[5]),
    .ram_wen    (ram_wen[5]),
    .ram_waddr  (ram_waddr[5]),
    .ram_wdata  (ram_wdata[5]),
    .ram_wmask  (ram_wmask[5]),
    .dr_valid   (dr_valid[5]),
    .dr_data    (dr_data[5]),
    .dr_block   (dr_block[5]),
    .dr_raw     (dr_raw[5]),
    .dr_last    (dr_last[5]),
    .dr_credit  (dr_credit[5]),
    .reuse_flag (reuse_flag[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  zru_raw_ram u_raw_ram_5 (
    .clk   (clk),
    .ren   (ram_ren[5]),
    .raddr (ram_raddr[5]),
    .rdata (ram_rdata[5]),
    .wen   (ram_wen[5]),
    .waddr (ram_waddr[5]),
    .wdata (ram_wdata[5]),
    .wmask (ram_wmask[5])
  );

  // connect tile 6 to its raw RAM
  zru_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (feed_south_valid[2]),
    .rec_block  (feed_block[2]),
    .rec_id     (feed_id[2]),
    .rec_eot    (feed_eot[2]),
    .rec_mask   (feed_mask[2]),
    .rec_func   (feed_func[2]),
    .rec_clear  (feed_clear[2]),
    .rec_z0     (feed_z0[2]),
    .rec_dzdx   (feed_dzdx[2]),
    .rec_dzdy   (feed_dzdy[2]),
    .rec_credit (rec_credit[6]),
    .ram_ren    (ram_ren[6]),
    .ram_raddr  (ram_raddr[6]),
    .ram_rdata  (ram_rdata[6]),
    .ram_wen    (ram_wen[6]),
    .ram_waddr  (ram_waddr[6]),
    .ram_wdata  (ram_wdata[6]),
    .ram_wmask  (ram_wmask[6]),
    .dr_valid   (dr_valid[6]),
    .dr_data    (dr_data[6]),
    .dr_block   (dr_block[6]),
    .dr_raw     (dr_raw[6]),
    .dr_last    (dr_last[6]),
    .dr_credit  (dr_credit[6]),
    .reuse_flag (reuse_flag[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  zru_raw_ram u_raw_ram_6 (
    .clk   (clk),
    .ren   (ram_ren[6]),
    .raddr (ram_raddr[6]),
    .rdata (ram_rdata[6]),
    .wen   (ram_wen[6]),
    .waddr (ram_waddr[6]),
    .wdata (ram_wdata[6]),
    .wmask (ram_wmask[6])
  );

  // connect tile 7 to its raw RAM
  zru_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (feed_south_valid[3]),
    .rec_block  (feed_block[3]),
    .rec_id     (feed_id[3]),
    .rec_eot    (feed_eot[3]),
    .rec_mask   (feed_mask[3]),
    .rec_func   (feed_func[3]),
    .rec_clear  (feed_clear[3]),
    .rec_z0     (feed_z0[3]),
    .rec_dzdx   (feed_dzdx[3]),
    .rec_dzdy   (feed_dzdy[3]),
    .rec_credit (rec_credit[7]),
    .ram_ren    (ram_ren[7]),
    .ram_raddr  (ram_raddr[7]),
    .ram_rdata  (ram_rdata[7]),
    .ram_wen    (ram_wen[7]),
    .ram_waddr  (ram_waddr[7]),
    .ram_wdata  (ram_wdata[7]),
    .ram_wmask  (ram_wmask[7]),
    .dr_valid   (dr_valid[7]),
    .dr_data    (dr_data[7]),
    .dr_block   (dr_block[7]),
    .dr_raw     (dr_raw[7]),
    .dr_last    (dr_last[7]),
    .dr_credit  (dr_credit[7]),
    .reuse_flag (reuse_flag[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  zru_raw_ram u_raw_ram_7 (
    .clk   (clk),
    .ren   (ram_ren[7]),
    .raddr (ram_raddr[7]),
    .rdata (ram_rdata[7]),
    .wen   (ram_wen[7]),
    .waddr (ram_waddr[7]),
    .wdata (ram_wdata[7]),
    .wmask (ram_wmask[7])
  );

  // merge column 0 into the writeback stream
  zru_wb_stage #(.COLUMN(0)) u_wb_stage_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .east_parity     (screen_parity[1]),
    .screen_parity   (unused_west_parity),
    .west_valid      (1'b0),
    .west_ready      (unused_west_ready),
    .west_data       (256'd0),
    .west_block      (4'd0),
    .west_raw        (1'b0),
    .west_last       (1'b0),
    .west_words      (2'd0),
    .north_dr_valid  (dr_valid[0]),
    .north_dr_data   (dr_data[0]),
    .north_dr_block  (dr_block[0]),
    .north_dr_raw    (dr_raw[0]),
    .north_dr_last   (dr_last[0]),
    .north_dr_credit (dr_credit[0]),
    .south_dr_valid  (dr_valid[4]),
    .south_dr_data   (dr_data[4]),
    .south_dr_block  (dr_block[4]),
    .south_dr_raw    (dr_raw[4]),
    .south_dr_last   (dr_last[4]),
    .south_dr_credit (dr_credit[4]),
    .east_valid      (stream_valid[0]),
    .east_ready      (stream_ready[0]),
    .east_data       (stream_data[0]),
    .east_block      (stream_block[0]),
    .east_raw        (stream_raw[0]),
    .east_last       (stream_last[0]),
    .east_words      (stream_words[0])
  );

  // merge column 1 into the writeback stream
  zru_wb_stage #(.COLUMN(1)) u_wb_stage_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .east_parity     (screen_parity[2]),
    .screen_parity   (screen_parity[1]),
    .west_valid      (stream_valid[0]),
    .west_ready      (stream_ready[0]),
    .west_data       (stream_data[0]),
    .west_block      (stream_block[0]),
    .west_raw        (stream_raw[0]),
    .west_last       (stream_last[0]),
    .west_words      (stream_words[0]),
    .north_dr_valid  (dr_valid[1]),
    .north_dr_data   (dr_data[1]),
    .north_dr_block  (dr_block[1]),
    .north_dr_raw    (dr_raw[1]),
    .north_dr_last   (dr_last[1]),
    .north_dr_credit (dr_credit[1]),
    .south_dr_valid  (dr_valid[5]),
    .south_dr_data   (dr_data[5]),
    .south_dr_block  (dr_block[5]),
    .south_dr_raw    (dr_raw[5]),
    .south_dr_last   (dr_last[5]),
    .south_dr_credit (dr_credit[5]),
    .east_valid      (stream_valid[1]),
    .east_ready      (stream_ready[1]),
    .east_data       (stream_data[1]),
    .east_block      (stream_block[1]),
    .east_raw        (stream_raw[1]),
    .east_last       (stream_last[1]),
    .east_words      (stream_words[1])
  );

  // merge column 2 into the writeback stream
  zru_wb_stage #(.COLUMN(2)) u_wb_stage_2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .east_parity     (screen_parity[3]),
    .screen_parity   (screen_parity[2]),
    .west_valid      (stream_valid[1]),
    .west_ready      (stream_ready[1]),
    .west_data       (stream_data[1]),
    .west_block      (stream_block[1]),
    .west_raw        (stream_raw[1]),
    .west_last       (stream_last[1]),
    .west_words      (stream_words[1]),
    .north_dr_valid  (dr_valid[2]),
    .north_dr_data   (dr_data[2]),
    .north_dr_block  (dr_block[2]),
    .north_dr_raw    (dr_raw[2]),
    .north_dr_last   (dr_last[2]),
    .north_dr_credit (dr_credit[2]),
    .south_dr_valid  (dr_valid[6]),
    .south_dr_data   (dr_data[6]),
    .south_dr_block  (dr_block[6]),
    .south_dr_raw    (dr_raw[6]),
    .south_dr_last   (dr_last[6]),
    .south_dr_credit (dr_credit[6]),
    .east_valid      (stream_valid[2]),
    .east_ready      (stream_ready[2]),
    .east_data       (stream_data[2]),
    .east_block      (stream_block[2]),
    .east_raw        (stream_raw[2]),
    .east_last       (stream_last[2]),
    .east_words      (stream_words[2])
  );

  // merge column 3 into the writeback stream
  zru_wb_stage #(.COLUMN(3)) u_wb_stage_3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .east_parity     (1'b0),
    .screen_parity   (screen_parity[3]),
    .west_valid      (stream_valid[2]),
    .west_ready      (stream_ready[2]),
    .west_data       (stream_data[2]),
    .west_block      (stream_block[2]),
    .west_raw        (stream_raw[2]),
    .west_last       (stream_last[2]),
    .west_words      (stream_words[2]),
    .north_dr_valid  (dr_valid[3]),
    .north_dr_data   (dr_data[3]),
    .north_dr_block  (dr_block[3]),
    .north_dr_raw    (dr_raw[3]),
    .north_dr_last   (dr_last[3]),
    .north_dr_credit (dr_credit[3]),
    .south_dr_valid  (dr_valid[7]),
    .south_dr_data   (dr_data[7]),
    .south_dr_block  (dr_block[7]),
    .south_dr_raw    (dr_raw[7]),
    .south_dr_last   (dr_last[7]),
    .south_dr_credit (dr_credit[7]),
    .east_valid      (stream_valid[3]),
    .east_ready      (stream_ready[3]),
    .east_data       (stream_data[3]),
    .east_block      (stream_block[3]),
    .east_raw        (stream_raw[3]),
    .east_last       (stream_last[3]),
    .east_words      (stream_words[3])
  );

  zru_wb_out u_wb_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (stream_valid[3]),
    .in_ready      (stream_ready[3]),
    .in_data       (stream_data[3]),
    .in_block      (stream_block[3]),
    .in_raw        (stream_raw[3]),
    .in_last       (stream_last[3]),
    .in_words      (stream_words[3]),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_data       (wb_data),
    .wb_block      (wb_block),
    .wb_raw        (wb_raw),
    .wb_last       (wb_last)
  );

  // tie off the core and ring chains
  assign scan_out[8*TILE_CHAINS +: CORE_CHAINS] = '0;
  assign scan_out[8*TILE_CHAINS+CORE_CHAINS +: RING_CHAINS] = '0;

endmodule
