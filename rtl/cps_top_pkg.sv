// Top-level sizes, register copies and the APB register map
package cps_top_pkg;

  import cps_pkg::*;

  // Tiles per side; position 0 is next to the center region
  localparam int SIDE_TILES = TILES / 2;

  // Payload split over the two beats
  localparam int BEAT0_ROW_BITS = BEAT_BITS - QUAD_BITS;
  localparam int BEAT1_BITS = PAYLOAD_BITS - BEAT_BITS;

  // Result chain of one side, valid above the data; result bits from RESULT_USED_BITS up are zero
  localparam int CHAIN_BITS = RESULT_BITS + 1;
  localparam int RESULT_USED_BITS = 430;

  // Memories
  localparam int RECORD_WORDS = 4;
  localparam int RECORD_WORD_BITS = 128;
  localparam int RECORD_ADDR_BITS = 8;
  localparam int TABLE_PARTS = 4;
  localparam int PART_BITS = 256;

  // Enable and select registers are copied, one copy per group of loads
  localparam int GROUP_BITS = 20;
  localparam int BUS_GROUPS = (BEAT_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int BYPASS_GROUPS = (RECORD_USED_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // Table parts are grouped by 16 bits, so that no group straddles an APB word
  localparam int PART_GROUP_BITS = 16;
  localparam int PART_GROUPS = PART_BITS / PART_GROUP_BITS;

  // APB registers, by word address (byte address bits 11:2)
  localparam int APB_WORD_BITS = 10;
  localparam logic [APB_WORD_BITS-1:0] WORD_CTRL = 10'd0;
  localparam logic [APB_WORD_BITS-1:0] WORD_STATUS = 10'd1;
  localparam logic [APB_WORD_BITS-1:0] WORD_TABLE_ROW = 10'd2;
  localparam logic [APB_WORD_BITS-1:0] WORD_TABLE_CMD = 10'd3;
  localparam logic [APB_WORD_BITS-1:0] WORD_TABLE_DATA = 10'd4;
  localparam int TABLE_DATA_WORDS = 8;

  // TABLE_CMD values
  localparam logic [31:0] COMMAND_COMMIT = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;

endpackage
