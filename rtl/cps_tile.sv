// One tile: takes a quad with its record and table row over two broadcast beats and returns its 448-bit result
// TILE_LATENCY cycles after the beat-0 edge. The search takes eight cycles a quad, so the tile accepts a new quad
// every eight cycles while earlier ones move through the FP32 units, and nothing stalls. A shift register of
// schedule bits follows each quad from beat 0 to the output register; every load enable and select is taken from
// it, and its OR keeps the tile's clock gate open while any quad is in flight.
module cps_tile
  import cps_pkg::*;
  import cps_tile_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,
  input  logic                   bc_wake,
  input  logic                   bc_sel,
  input  logic [BEAT_BITS-1:0]   bc_data,
  output logic                   tr_valid,
  output logic [RESULT_BITS-1:0] tr_data
);

  // Copies of the search totals and of the captured fields, by the unit that reads them
  localparam int COUNT_COPIES = 3 * COUNT_SPLIT + 4;
  localparam int SUM_COPIES = 3 * 2 + 1;
  localparam int EDGE_RATE = DECODE_GROUPS;
  localparam int MEAN_RATE = DECODE_GROUPS + 1;
  localparam int OUTPUT_RATE = DECODE_GROUPS + 2;

  // Scan chains are stitched after placement, so scan_in and scan_en have no loads here
  assign scan_out = '0;

  // Clock gate
  // The wake-up register and the gate run on the ungated clock; everything else runs on tile_clk.
  logic                    tile_clk;
  logic                    ctl_wake;
  logic [TILE_LATENCY-1:0] ctl_stage;
  logic                    occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_wake <= 1'b0;
    end else begin
      ctl_wake <= bc_wake;
    end
  end

  assign occupied = |ctl_stage || tr_valid;

  cps_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (occupied || !rst_n || ctl_wake),
    .test_enable(test_mode),
    .gated_clk  (tile_clk)
  );

  // Schedule
  logic [SCHEDULE_BITS-1:0] schedule;

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      ctl_stage <= '0;
    end else begin
      ctl_stage <= {ctl_stage[TILE_LATENCY-2:0], bc_sel};
    end
  end

  assign schedule = {ctl_stage, bc_sel};

  // Capture
  logic [11:0]                        quad_x;
  logic [11:0]                        quad_y;
  logic [RATE_COPIES-1:0][2:0]        quad_rate;
  logic [RATE_COPIES-1:0][1:0]        quad_msaa;
  logic [7:0]                         quad_prim;
  logic [4*SAMPLES-1:0]               coverage;
  logic [ROW_USED_BITS-1:0]           row;
  logic [RECORD_USED_BITS-1:0]        record;

  cps_tile_capture u_capture (
    .clk      (tile_clk),
    .rst_n    (rst_n),
    .bc_sel   (bc_sel),
    .bc_data  (bc_data),
    .quad_x   (quad_x),
    .quad_y   (quad_y),
    .quad_rate(quad_rate),
    .quad_msaa(quad_msaa),
    .quad_prim(quad_prim),
    .coverage    (coverage),
    .row      (row),
    .record   (record)
  );

  // Sample search
  logic [COUNT_COPIES-1:0][COUNT_BITS-1:0] count;
  logic [SUM_COPIES-1:0][SUM_BITS-1:0]     sum_x;
  logic [SUM_COPIES-1:0][SUM_BITS-1:0]     sum_y;
  logic [OFFSET_BITS-1:0]                  nearest_x;
  logic [OFFSET_BITS-1:0]                  nearest_y;

  cps_sample_search #(.COUNT_COPIES(COUNT_COPIES), .SUM_COPIES(SUM_COPIES)) u_search (
    .clk      (tile_clk),
    .rst_n    (rst_n),
    .schedule (schedule),
    .rate     (quad_rate[DECODE_GROUPS-1:0]),
    .msaa     (quad_msaa[DECODE_GROUPS-1:0]),
    .coverage    (coverage),
    .row      (row),
    .count    (count),
    .sum_x    (sum_x),
    .sum_y    (sum_y),
    .nearest_x(nearest_x),
    .nearest_y(nearest_y)
  );

  // Edge test
  logic mean_inside;

  cps_edge_test u_edge (
    .clk     (tile_clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .edges   (record[3*EDGE_BITS-1:0]),
    .quad_x  (quad_x),
    .quad_y  (quad_y),
    .rate    (quad_rate[EDGE_RATE]),
    .count   (count[3*COUNT_SPLIT-1:0]),
    .sum_x   (sum_x[5:0]),
    .sum_y   (sum_y[5:0]),
    .mean_inside(mean_inside)
  );

  // Mean and snap
  logic [PLANE_COPIES-1:0][POSITION_BITS-1:0] position_x;
  logic [PLANE_COPIES-1:0][POSITION_BITS-1:0] position_y;
  logic                                       snapped;
  logic                                       empty;

  cps_mean_snap u_mean (
    .clk       (tile_clk),
    .rst_n     (rst_n),
    .schedule  (schedule),
    .quad_x    (quad_x),
    .quad_y    (quad_y),
    .rate      (quad_rate[MEAN_RATE]),
    .count     (count[COUNT_COPIES-1:3*COUNT_SPLIT]),
    .sum_x     (sum_x[6]),
    .sum_y     (sum_y[6]),
    .nearest_x (nearest_x),
    .nearest_y (nearest_y),
    .mean_inside    (mean_inside),
    .position_x(position_x),
    .position_y(position_y),
    .snapped   (snapped),
    .empty     (empty)
  );

  // Planes, reciprocal and perspective multiply
  logic [31:0] product;

  cps_perspective u_perspective (
    .clk       (tile_clk),
    .rst_n     (rst_n),
    .schedule  (schedule),
    .planes    (record[RECORD_USED_BITS-1:PLANE_LSB]),
    .position_x(position_x),
    .position_y(position_y),
    .product   (product)
  );

  // Derivatives
  logic [31:0] product_two;
  logic [31:0] product_four;
  logic [31:0] difference;

  cps_derivatives u_derivatives (
    .clk          (tile_clk),
    .schedule     (schedule),
    .product      (product),
    .product_two  (product_two),
    .product_four (product_four),
    .difference   (difference)
  );

  // Result and output register
  cps_tile_output u_output (
    .clk         (tile_clk),
    .rst_n       (rst_n),
    .schedule    (schedule),
    .quad_x      (quad_x),
    .quad_y      (quad_y),
    .quad_rate   (quad_rate[OUTPUT_RATE]),
    .quad_msaa   (quad_msaa[OUTPUT_RATE]),
    .quad_prim   (quad_prim),
    .snapped     (snapped),
    .empty       (empty),
    .product     (product),
    .difference  (difference),
    .product_two (product_two),
    .product_four(product_four),
    .tr_valid    (tr_valid),
    .tr_data     (tr_data)
  );

endmodule
