// Sample tables: four SRAMs holding 64 rows of 1,024 bits, two banks of 32 rows addressed {bank, rate, msaa}.
// A quad reads its whole row at the edge after it is accepted. A table command uses a cycle in which no quad reads:
// it writes or reads one 256-bit part, and a read leaves the part in table_read_data for the crossing to APB.
module cps_sample_tables
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic                           clk,
  input  logic                           ing_quad_valid,
  input  logic [2:0]                     ing_quad_rate,
  input  logic [1:0]                     ing_quad_msaa,
  input  logic                           bank_active,

  input  logic                           table_slot,
  input  logic [TABLE_PARTS-1:0]         table_enable,
  input  logic [TABLE_PARTS-1:0]         table_write,
  input  logic [ROW_ADDR_BITS-1:0]       command_row,
  input  logic [PART_BITS-1:0]           command_data,
  input  logic [PART_GROUPS-1:0]         read_load,
  input  logic [PART_GROUPS-1:0][1:0]    read_part,

  output logic [ROW_USED_BITS-1:0]       row,
  output logic [PART_BITS-1:0]           table_read_data
);

  logic [ROW_ADDR_BITS-1:0]          sram_address;
  logic [TABLE_PARTS*PART_BITS-1:0]  sram_row;

  // SRAMs, row bits 256j+255 : 256j in SRAM j
  assign sram_address = table_slot ? command_row : {bank_active, ing_quad_rate, ing_quad_msaa};

  for (genvar part = 0; part < TABLE_PARTS; part++) begin : g_sram
    cps_sram_64x256 u_sram (
      .clk       (clk),
      .enable    (ing_quad_valid | table_enable[part]),
      .write     (table_write[part]),
      .address   (sram_address),
      .write_data(command_data),
      .read_data (sram_row[part*PART_BITS +: PART_BITS])
    );
  end

  assign row = sram_row[ROW_USED_BITS-1:0];

  // Read holding register
  for (genvar group = 0; group < PART_GROUPS; group++) begin : g_read
    localparam int LOW = group * PART_GROUP_BITS;

    always_ff @(posedge clk) begin
      if (read_load[group]) begin
        table_read_data[LOW +: PART_GROUP_BITS] <= sram_row[read_part[group]*PART_BITS + LOW +: PART_GROUP_BITS];
      end
    end
  end

endmodule
