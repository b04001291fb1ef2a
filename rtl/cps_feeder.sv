// Feeder: sends each quad with its record and table row to its tile over the side's bus, in two beats.
// The quad accepted at E0 moves to feed_quad at E1, when the SRAMs take its address and its tile's bc_wake rises.
// At E2 the side's bus register takes beat 0 (the quad and the low part of the row) and feed_beat1 takes the rest
// of the row and the record; at E3 the bus takes beat 1. Consecutive quads go to opposite sides, so a side's bus
// carries at most one quad every two cycles, and it is zero when no beat is due.
module cps_feeder
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [QUAD_BITS-1:0]        ing_quad,
  input  logic [TILES-1:0]            ing_tile,
  input  logic [ROW_USED_BITS-1:0]    row,
  input  logic [RECORD_USED_BITS-1:0] record,

  output logic [BEAT_BITS-1:0]        feed_bus_west,
  output logic [BEAT_BITS-1:0]        feed_bus_east,
  output logic [TILES-1:0]            feed_wake,
  output logic [TILES-1:0]            feed_select
);

  logic [QUAD_BITS-1:0]  feed_quad;
  logic [BEAT1_BITS-1:0] feed_beat1;
  logic [BUS_GROUPS-1:0] feed_send0_west;
  logic [BUS_GROUPS-1:0] feed_send0_east;
  logic [BUS_GROUPS-1:0] feed_send1_west;
  logic [BUS_GROUPS-1:0] feed_send1_east;
  logic [BEAT_BITS-1:0]  beat0;
  logic [BEAT_BITS-1:0]  beat1;
  logic                  quad_west;
  logic                  quad_east;

  // Side of the quad in the ingress register
  always_comb begin
    quad_west = 1'b0;
    quad_east = 1'b0;
    for (int position = 0; position < SIDE_TILES; position++) begin
      quad_west = quad_west | ing_tile[2*position];
      quad_east = quad_east | ing_tile[2*position+1];
    end
  end

  // Wake-up at E1, select in the cycle of beat 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_wake <= '0;
      feed_select <= '0;
    end else begin
      feed_wake <= ing_tile;
      feed_select <= feed_wake;
    end
  end

  // Payload registers and the beat selects, one copy per group of bus bits.
  // The selects follow ing_tile, which is reset, so they clear one and two cycles after it.
  always_ff @(posedge clk) begin
    feed_quad <= ing_quad;
    feed_beat1 <= {record, row[ROW_USED_BITS-1:BEAT0_ROW_BITS]};
    feed_send0_west <= {BUS_GROUPS{quad_west}};
    feed_send0_east <= {BUS_GROUPS{quad_east}};
    feed_send1_west <= feed_send0_west;
    feed_send1_east <= feed_send0_east;
  end

  assign beat0 = {row[BEAT0_ROW_BITS-1:0], feed_quad};
  assign beat1 = {1'b0, feed_beat1};

  // Side buses
  for (genvar group = 0; group < BUS_GROUPS; group++) begin : g_bus
    localparam int LOW = group * GROUP_BITS;
    localparam int WIDTH = (LOW + GROUP_BITS > BEAT_BITS) ? BEAT_BITS - LOW : GROUP_BITS;

    always_ff @(posedge clk) begin
      feed_bus_west[LOW +: WIDTH] <= ({WIDTH{feed_send0_west[group]}} & beat0[LOW +: WIDTH])
                                   | ({WIDTH{feed_send1_west[group]}} & beat1[LOW +: WIDTH]);
      feed_bus_east[LOW +: WIDTH] <= ({WIDTH{feed_send0_east[group]}} & beat0[LOW +: WIDTH])
                                   | ({WIDTH{feed_send1_east[group]}} & beat1[LOW +: WIDTH]);
    end
  end

endmodule
