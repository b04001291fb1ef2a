// Top level of the coarse-pixel attribute setup block: ingress, primitive buffer, sample tables, feeder, eight
// tiles with their result chains, collector and APB target.
// A quad accepted at edge E0 reads its record and table row at E1. Its tile captures beat 0 at E3 and beat 1 at
// E4, and the collector registers the tile's result at the edge after the tile's output register. Records and
// table commands each take the SRAM cycle of one quad that quad_ready holds off.
module cps_top
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   quad_valid,
  output logic                   quad_ready,
  input  logic [11:0]            quad_x,
  input  logic [11:0]            quad_y,
  input  logic [2:0]             quad_rate,
  input  logic [1:0]             quad_msaa,
  input  logic [7:0]             quad_prim,
  input  logic [255:0]           quad_cover,

  input  logic                   prim_valid,
  output logic                   prim_ready,
  input  logic [7:0]             prim_index,
  input  logic [RECORD_BITS-1:0] prim_record,

  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILES:0]         scan_in,
  output logic [TILES:0]         scan_out
);

  // Compute-domain reset copies
  localparam int RESET_INGRESS = 0;
  localparam int RESET_COMMAND = 1;
  localparam int RESET_FEEDER = 2;
  localparam int RESET_COLLECTOR = 3;
  localparam int RESET_TILE = 4;
  localparam int RESET_COPIES = RESET_TILE + TILES;

  // APB-domain reset copies; the response copy and the one above it reset the two halves of apb_prdata
  localparam int PRESET_CONTROL = 0;
  localparam int PRESET_REGISTER = 1;
  localparam int PRESET_RESPONSE = 2;
  localparam int PRESET_COPIES = 4;

  logic [RESET_COPIES-1:0]      reset_n;
  logic [PRESET_COPIES-1:0]     preset_n;
  logic                         crossing_reset_n;
  logic                         crossing_preset_n;
  logic                         crossing_ready;
  logic                         crossing_bank;

  logic [QUAD_BITS-1:0]         ing_quad;
  logic                         ing_quad_valid;
  logic [TILES-1:0]             ing_tile;
  logic [RECORD_BITS-1:0]       ing_record;
  logic [RECORD_ADDR_BITS-1:0]  ing_record_index;
  logic                         ing_record_valid;
  logic                         buffer_reset_n;
  logic [RECORD_USED_BITS-1:0]  record;
  logic [ROW_USED_BITS-1:0]     row;

  logic                         compute_ready;
  logic                         bank_request;
  logic                         bank_active;
  logic                         table_take;
  logic                         table_slot;
  logic [TABLE_PARTS-1:0]       table_enable;
  logic [TABLE_PARTS-1:0]       table_write;
  logic [ROW_ADDR_BITS-1:0]     command_row;
  logic [PART_BITS-1:0]         command_data;
  logic [PART_GROUPS-1:0]       read_load;
  logic [PART_GROUPS-1:0][1:0]  read_part;
  logic [PART_BITS-1:0]         table_read_data;

  logic                         xfer_req;
  logic                         xfer_table;
  logic                         xfer_write;
  logic                         bank_master;
  logic [ROW_ADDR_BITS-1:0]     xfer_row;
  logic [1:0]                   xfer_part;
  logic [PART_BITS-1:0]         table_data;
  logic                         xfer_ack;

  logic [BEAT_BITS-1:0]         feed_bus_west;
  logic [BEAT_BITS-1:0]         feed_bus_east;
  logic [TILES-1:0]             feed_wake;
  logic [TILES-1:0]             feed_select;

  // Result chains by side (0 west, 1 east) and position; the entry past the outermost tile is zero
  logic [CHAIN_BITS-1:0]        chain [2][SIDE_TILES+1] /* verilator split_var */;

  // Resets
  cps_reset_stages #(
    .COPIES(RESET_COPIES)
  ) u_reset (
    .clk        (clk),
    .rst_async_n(rst_n),
    .rst_sync_n (crossing_reset_n),
    .reset_n    (reset_n)
  );

  cps_reset_stages #(
    .COPIES(PRESET_COPIES)
  ) u_preset (
    .clk        (pclk),
    .rst_async_n(presetn),
    .rst_sync_n (crossing_preset_n),
    .reset_n    (preset_n)
  );

  // Ingress and memories
  cps_ingress u_ingress (
    .clk             (clk),
    .reset_n         (reset_n[RESET_INGRESS]),
    .compute_ready   (compute_ready),
    .table_take      (table_take),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_x          (quad_x),
    .quad_y          (quad_y),
    .quad_rate       (quad_rate),
    .quad_msaa       (quad_msaa),
    .quad_prim       (quad_prim),
    .quad_cover      (quad_cover),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_index      (prim_index),
    .prim_record     (prim_record),
    .ing_quad        (ing_quad),
    .ing_quad_valid  (ing_quad_valid),
    .ing_tile        (ing_tile),
    .ing_record      (ing_record),
    .ing_record_index(ing_record_index),
    .ing_record_valid(ing_record_valid),
    .buffer_reset_n  (buffer_reset_n)
  );

  cps_primitive_buffer u_primitive_buffer (
    .clk             (clk),
    .buffer_reset_n  (buffer_reset_n),
    .ing_quad_valid  (ing_quad_valid),
    .ing_quad_prim   (ing_quad[QUAD_PRIM_LSB +: RECORD_ADDR_BITS]),
    .ing_record      (ing_record),
    .ing_record_index(ing_record_index),
    .ing_record_valid(ing_record_valid),
    .record          (record)
  );

  cps_sample_tables u_sample_tables (
    .clk            (clk),
    .ing_quad_valid (ing_quad_valid),
    .ing_quad_rate  (ing_quad[QUAD_RATE_LSB +: 3]),
    .ing_quad_msaa  (ing_quad[QUAD_MSAA_LSB +: 2]),
    .bank_active    (bank_active),
    .table_slot     (table_slot),
    .table_enable   (table_enable),
    .table_write    (table_write),
    .command_row    (command_row),
    .command_data   (command_data),
    .read_load      (read_load),
    .read_part      (read_part),
    .row            (row),
    .table_read_data(table_read_data)
  );

  // APB target and its compute-domain side
  cps_apb_target u_apb_target (
    .pclk            (pclk),
    .crossing_reset_n(crossing_preset_n),
    .control_reset_n (preset_n[PRESET_CONTROL]),
    .response_reset_n(preset_n[PRESET_RESPONSE +: 2]),
    .register_reset_n(preset_n[PRESET_REGISTER]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .xfer_req        (xfer_req),
    .xfer_table      (xfer_table),
    .xfer_write      (xfer_write),
    .bank_master     (bank_master),
    .xfer_row        (xfer_row),
    .xfer_part       (xfer_part),
    .table_data      (table_data),
    .xfer_ack        (xfer_ack),
    .compute_ready   (crossing_ready),
    .bank_request    (bank_request),
    .bank_active     (crossing_bank),
    .table_read_data (table_read_data)
  );

  cps_command u_command (
    .clk          (clk),
    .crossing_reset_n(crossing_reset_n),
    .reset_n      (reset_n[RESET_COMMAND]),
    .xfer_req     (xfer_req),
    .xfer_table   (xfer_table),
    .xfer_write   (xfer_write),
    .bank_master  (bank_master),
    .xfer_row     (xfer_row),
    .xfer_part    (xfer_part),
    .table_data   (table_data),
    .xfer_ack     (xfer_ack),
    .compute_ready(compute_ready),
    .bank_active  (bank_active),
    .crossing_ready(crossing_ready),
    .crossing_bank(crossing_bank),
    .bank_request (bank_request),
    .table_take   (table_take),
    .table_slot   (table_slot),
    .table_enable (table_enable),
    .table_write  (table_write),
    .command_row  (command_row),
    .command_data (command_data),
    .read_load    (read_load),
    .read_part    (read_part)
  );

  // Feeder
  cps_feeder u_feeder (
    .clk          (clk),
    .reset_n      (reset_n[RESET_FEEDER]),
    .ing_quad     (ing_quad),
    .ing_tile     (ing_tile),
    .row          (row),
    .record       (record),
    .feed_bus_west(feed_bus_west),
    .feed_bus_east(feed_bus_east),
    .feed_wake    (feed_wake),
    .feed_select  (feed_select)
  );

  // Tiles: tile t sits on side t % 2 at position t / 2, and scan chain t runs through its four chains
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int SIDE = tile % 2;
    localparam int POSITION = tile / 2;

    logic [3:0]             tile_scan_out;
    logic                   tr_valid;
    logic [RESULT_BITS-1:0] tr_data;

    cps_tile u_tile (
      .clk      (clk),
      .rst_n    (reset_n[RESET_TILE + tile]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .scan_in  ({tile_scan_out[2:0], scan_in[tile]}),
      .scan_out (tile_scan_out),
      .bc_wake  (feed_wake[tile]),
      .bc_sel   (feed_select[tile]),
      .bc_data  ((SIDE == 0) ? feed_bus_west : feed_bus_east),
      .tr_valid (tr_valid),
      .tr_data  (tr_data)
    );

    cps_result_or u_result_or (
      .chain_in  (chain[SIDE][POSITION+1]),
      .tile_valid(tr_valid),
      .tile_data (tr_data),
      .chain_out (chain[SIDE][POSITION])
    );

    assign scan_out[tile] = tile_scan_out[3];
  end

  assign chain[0][SIDE_TILES] = '0;
  assign chain[1][SIDE_TILES] = '0;

  // Chain 8 holds the APB-domain registers and is stitched in the layout
  assign scan_out[TILES] = 1'b0;

  // Collector
  cps_collector u_collector (
    .clk       (clk),
    .reset_n   (reset_n[RESET_COLLECTOR]),
    .chain_west(chain[0][0]),
    .chain_east(chain[1][0]),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

endmodule
