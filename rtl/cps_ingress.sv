// Ingress: the quad and record input registers, the two ready registers and the tile order.
// Both readys are registers, so a record accepted at one edge holds off the quad of the next edge, and the write
// buffer takes the SRAM slot that this frees. A table command from APB (table_take) holds off one quad the same way.
// Each accepted quad is given the next tile in the order west 0, east 0, west 1, ..., east 3 (tile 0 to 7).
module cps_ingress
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        compute_ready,
  input  logic                        table_take,

  input  logic                        quad_valid,
  output logic                        quad_ready,
  input  logic [11:0]                 quad_x,
  input  logic [11:0]                 quad_y,
  input  logic [2:0]                  quad_rate,
  input  logic [1:0]                  quad_msaa,
  input  logic [7:0]                  quad_prim,
  input  logic [255:0]                quad_cover,

  input  logic                        prim_valid,
  output logic                        prim_ready,
  input  logic [RECORD_ADDR_BITS-1:0] prim_index,
  input  logic [RECORD_BITS-1:0]      prim_record,

  output logic [QUAD_BITS-1:0]        ing_quad,
  output logic                        ing_quad_valid,
  output logic [TILES-1:0]            ing_tile,
  output logic [RECORD_BITS-1:0]      ing_record,
  output logic [RECORD_ADDR_BITS-1:0] ing_record_index,
  output logic                        ing_record_valid,
  output logic                        buffer_reset_n
);

  localparam int TILE_BITS = $clog2(TILES);

  logic                 quad_accept;
  logic                 record_accept;
  logic [TILE_BITS-1:0] next_tile;
  logic                 buffer_reset_stage_n;

  assign quad_accept = quad_valid & quad_ready;
  assign record_accept = prim_valid & prim_ready;

  // Input registers
  always_ff @(posedge clk) begin
    ing_quad <= {quad_cover, quad_prim, quad_msaa, quad_rate, quad_y, quad_x};
    ing_record <= prim_record;
    ing_record_index <= prim_index;
  end

  // Readys and tile order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quad_ready <= 1'b0;
      prim_ready <= 1'b0;
      ing_quad_valid <= 1'b0;
      ing_tile <= '0;
      next_tile <= '0;
    end else begin
      quad_ready <= compute_ready & !record_accept & !table_take;
      prim_ready <= compute_ready & !record_accept;
      ing_quad_valid <= quad_accept;
      for (int tile = 0; tile < TILES; tile++) begin
        ing_tile[tile] <= quad_accept & (next_tile == TILE_BITS'(tile));
      end
      if (quad_accept) begin
        next_tile <= next_tile + 1'b1;
      end
    end
  end

  // The write buffer's control sees the reset two cycles late, so a record accepted at the last edge before the
  // reset is still written.
  always_ff @(posedge clk) begin
    buffer_reset_stage_n <= reset_n;
    buffer_reset_n <= buffer_reset_stage_n;
  end

  always_ff @(posedge clk) begin
    if (!buffer_reset_n) begin
      ing_record_valid <= 1'b0;
    end else begin
      ing_record_valid <= record_accept;
    end
  end

endmodule
