// Block-wide sizes and field positions
package cps_pkg;

  // Samples examined per cycle in each tile (32 or 64)
  localparam int SEARCH_WIDTH = 32;

  localparam int TILES = 8;
  localparam int SAMPLES = 64;
  localparam int ENTRY_BITS = 14;

  // Quad fields
  localparam int QUAD_BITS = 293;
  localparam int QUAD_X_LSB = 0;
  localparam int QUAD_Y_LSB = 12;
  localparam int QUAD_RATE_LSB = 24;
  localparam int QUAD_MSAA_LSB = 27;
  localparam int QUAD_PRIM_LSB = 29;
  localparam int QUAD_COVER_LSB = 37;

  // Record fields
  localparam int RECORD_BITS = 512;
  localparam int RECORD_USED_BITS = 504;
  localparam int EDGE_BITS = 72;
  localparam int EDGE_A_BITS = 16;
  localparam int EDGE_B_BITS = 16;
  localparam int EDGE_C_BITS = 40;
  localparam int PLANE_LSB = 216;

  // Sample-position table row
  localparam int ROW_BITS = 1024;
  localparam int ROW_USED_BITS = 896;
  localparam int ROW_ADDR_BITS = 6;

  // Broadcast payload and beats
  localparam int PAYLOAD_BITS = 1693;
  localparam int PAYLOAD_TABLE_LSB = 293;
  localparam int PAYLOAD_RECORD_LSB = 1189;
  localparam int BEAT_BITS = 847;

  // Result
  localparam int RESULT_BITS = 448;

endpackage
