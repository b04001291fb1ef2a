// Primitive buffer: four SRAMs holding 256 records of 512 bits, with the one-entry write buffer and its bypass.
// A record accepted at E0 moves to the write buffer at E1 and is written at E2, in the slot of the quad that
// quad_ready held off. A quad accepted at E0 for the same index reads the SRAM at E1, before that write, so the
// bypass hands it the buffered record instead (write first).
module cps_primitive_buffer
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        buffer_reset_n,
  input  logic                        ing_quad_valid,
  input  logic [RECORD_ADDR_BITS-1:0] ing_quad_prim,
  input  logic [RECORD_BITS-1:0]      ing_record,
  input  logic [RECORD_ADDR_BITS-1:0] ing_record_index,
  input  logic                        ing_record_valid,
  output logic [RECORD_USED_BITS-1:0] record
);

  logic [RECORD_BITS-1:0]      wbuf_record;
  logic [RECORD_ADDR_BITS-1:0] wbuf_index;
  logic                        wbuf_valid;
  logic [BYPASS_GROUPS-1:0]    wbuf_bypass;
  logic                        sram_enable;
  logic [RECORD_ADDR_BITS-1:0] sram_address;
  logic [RECORD_BITS-1:0]      sram_record;

  // Write buffer
  always_ff @(posedge clk) begin
    wbuf_record <= ing_record;
    wbuf_index <= ing_record_index;
  end

  always_ff @(posedge clk) begin
    if (!buffer_reset_n) begin
      wbuf_valid <= 1'b0;
    end else begin
      wbuf_valid <= ing_record_valid;
    end
  end

  // Bypass select, one copy per group of record bits
  always_ff @(posedge clk) begin
    wbuf_bypass <= {BYPASS_GROUPS{ing_record_valid & (ing_quad_prim == ing_record_index)}};
  end

  // SRAMs, record bits 128j+127 : 128j in SRAM j
  assign sram_enable = ing_quad_valid | wbuf_valid;
  assign sram_address = wbuf_valid ? wbuf_index : ing_quad_prim;

  for (genvar word = 0; word < RECORD_WORDS; word++) begin : g_sram
    cps_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (sram_enable),
      .write     (wbuf_valid),
      .address   (sram_address),
      .write_data(wbuf_record[word*RECORD_WORD_BITS +: RECORD_WORD_BITS]),
      .read_data (sram_record[word*RECORD_WORD_BITS +: RECORD_WORD_BITS])
    );
  end

  // Bypass
  for (genvar group = 0; group < BYPASS_GROUPS; group++) begin : g_bypass
    localparam int LOW = group * GROUP_BITS;
    localparam int WIDTH = (LOW + GROUP_BITS > RECORD_USED_BITS) ? RECORD_USED_BITS - LOW : GROUP_BITS;

    assign record[LOW +: WIDTH] = wbuf_bypass[group] ? wbuf_record[LOW +: WIDTH] : sram_record[LOW +: WIDTH];
  end

endmodule
