// Mean and snap: the evaluation position of each coarse pixel, in 1/256 pixel from the quad's pixel grid. Two
// radix-4 restoring dividers form floor(16 * S / n) for x and y, four quotient bits in stage 1 and six in stage 2,
// each step comparing with n, 2n and 3n at once. Beside them stage 1 forms the other candidates, the lowest-rank
// covered sample and the coarse pixel's center, and stage 2 picks one by the edge test's sign and by n. Each
// position is held for two cycles, the plane units' issue pair.
module cps_mean_snap
  import cps_pkg::*;
  import cps_tile_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [SCHEDULE_BITS-1:0]                   schedule,
  input  logic [11:0]                                quad_x,
  input  logic [11:0]                                quad_y,
  input  logic [2:0]                                 rate,
  input  logic [3:0][COUNT_BITS-1:0]                 count,
  input  logic [SUM_BITS-1:0]                        sum_x,
  input  logic [SUM_BITS-1:0]                        sum_y,
  input  logic [OFFSET_BITS-1:0]                     nearest_x,
  input  logic [OFFSET_BITS-1:0]                     nearest_y,
  input  logic                                       mean_inside,

  output logic [PLANE_COPIES-1:0][POSITION_BITS-1:0] position_x,
  output logic [PLANE_COPIES-1:0][POSITION_BITS-1:0] position_y,
  output logic                                       snapped,
  output logic                                       empty
);

  localparam int PIXEL_BITS = POSITION_BITS - 8;
  localparam int REMAINDER_BITS = COUNT_BITS - 1;
  localparam int FIRST_STEPS = 2;
  localparam int SECOND_STEPS = QUOTIENT_BITS / 2 - FIRST_STEPS;
  localparam int POSITION_COPIES = copies_for(2 * PLANE_COPIES * POSITION_BITS + 2);
  localparam int HOLD_COPIES = copies_for(2 * 12 + 4);
  localparam int EMPTY_COPIES = copies_for(2 * POSITION_BITS);

  // One radix-4 step: two dividend bits join the remainder, which stays below the divisor (at most 64)
  function automatic logic [REMAINDER_BITS+1:0] divide_step(input logic [REMAINDER_BITS-1:0] remainder,
                                                            input logic [1:0] next_bits,
                                                            input logic [COUNT_BITS-1:0] divisor,
                                                            input logic [COUNT_BITS:0] triple);
    logic [COUNT_BITS+1:0] partial;
    logic [COUNT_BITS+1:0] less_one;
    logic [COUNT_BITS+1:0] less_two;
    logic [COUNT_BITS+1:0] less_three;

    partial = {1'b0, remainder, next_bits};
    less_one = partial - {2'b0, divisor};
    less_two = partial - {1'b0, divisor, 1'b0};
    less_three = partial - {1'b0, triple};
    if (!less_three[COUNT_BITS+1]) begin
      return {2'd3, less_three[REMAINDER_BITS-1:0]};
    end
    if (!less_two[COUNT_BITS+1]) begin
      return {2'd2, less_two[REMAINDER_BITS-1:0]};
    end
    if (!less_one[COUNT_BITS+1]) begin
      return {2'd1, less_one[REMAINDER_BITS-1:0]};
    end
    return {2'd0, partial[REMAINDER_BITS-1:0]};
  endfunction

  // Schedule
  logic [HOLD_COPIES-1:0]     hold_load;
  logic [POSITION_COPIES-1:0] position_load;
  logic                       right_due;
  logic                       down_due;

  cps_tile_enable #(.EDGES(one_edge(TOTALS_EDGE)), .COPIES(HOLD_COPIES)) u_hold_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (hold_load)
  );

  cps_tile_enable #(.EDGES(pixel_edges(POSITION_EDGE)), .COPIES(POSITION_COPIES)) u_position_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (position_load)
  );

  // Coarse pixels 1 and 3 lie one coarse pixel right of the quad's origin, 2 and 3 one down
  assign right_due = schedule[TOTALS_EDGE + 2] | schedule[TOTALS_EDGE + 6];
  assign down_due = schedule[TOTALS_EDGE + 4] | schedule[TOTALS_EDGE + 6];

  logic mean_select_right;
  logic mean_select_down;

  always_ff @(posedge clk) begin
    mean_select_right <= right_due;
    mean_select_down <= down_due;
  end

  // Quad origin and coarse-pixel size, held past the next quad's beat 0
  logic [11:0] mean_hold_x;
  logic [11:0] mean_hold_y;
  logic [1:0]  mean_hold_width_log;
  logic [1:0]  mean_hold_height_log;

  always_ff @(posedge clk) begin
    if (hold_load[0]) begin
      mean_hold_x[7:0] <= quad_x[7:0];
    end
    if (hold_load[1]) begin
      mean_hold_x[11:8] <= quad_x[11:8];
      mean_hold_width_log <= width_log(rate);
      mean_hold_height_log <= height_log(rate);
    end
    if (hold_load[2]) begin
      mean_hold_y[7:0] <= quad_y[7:0];
    end
    if (hold_load[3]) begin
      mean_hold_y[11:8] <= quad_y[11:8];
    end
  end

  // Origin of the coarse pixel in pixels
  logic [PIXEL_BITS-1:0] origin_x;
  logic [PIXEL_BITS-1:0] origin_y;

  assign origin_x = PIXEL_BITS'(mean_hold_x) + (mean_select_right ? PIXEL_BITS'(1) << mean_hold_width_log : '0);
  assign origin_y = PIXEL_BITS'(mean_hold_y) + (mean_select_down ? PIXEL_BITS'(1) << mean_hold_height_log : '0);

  // First steps of the divisions: the dividend is 16 * S, and the quotient is below 1024 because S is at most 63n
  logic [COUNT_BITS:0]       triple_x;
  logic [COUNT_BITS:0]       triple_y;
  logic [REMAINDER_BITS-1:0] first_remainder_x;
  logic [REMAINDER_BITS-1:0] first_remainder_y;
  logic [2*FIRST_STEPS-1:0]  first_quotient_x;
  logic [2*FIRST_STEPS-1:0]  first_quotient_y;

  always_comb begin
    triple_x = {1'b0, count[1]} + {count[1], 1'b0};
    triple_y = {1'b0, count[3]} + {count[3], 1'b0};
    first_remainder_x = sum_x[SUM_BITS-1:SUM_BITS-REMAINDER_BITS];
    first_remainder_y = sum_y[SUM_BITS-1:SUM_BITS-REMAINDER_BITS];
    for (int i = FIRST_STEPS - 1; i >= 0; i--) begin
      {first_quotient_x[2*i +: 2], first_remainder_x} = divide_step(first_remainder_x, sum_x[2*i + 2 +: 2], count[0],
                                                                     triple_x);
      {first_quotient_y[2*i +: 2], first_remainder_y} = divide_step(first_remainder_y, sum_y[2*i + 2 +: 2], count[2],
                                                                     triple_y);
    end
  end

  // Stage 1
  logic [COUNT_BITS-1:0]     mean_s1_count_x;
  logic [COUNT_BITS-1:0]     mean_s1_count_y;
  logic [COUNT_BITS:0]       mean_s1_triple_x;
  logic [COUNT_BITS:0]       mean_s1_triple_y;
  logic [REMAINDER_BITS-1:0] mean_s1_remainder_x;
  logic [REMAINDER_BITS-1:0] mean_s1_remainder_y;
  logic [1:0]                mean_s1_quotient_x;
  logic [1:0]                mean_s1_quotient_y;
  logic [1:0]                mean_s1_last_x;
  logic [1:0]                mean_s1_last_y;
  logic [PIXEL_BITS-1:0]     mean_s1_mean_x;
  logic [PIXEL_BITS-1:0]     mean_s1_mean_y;
  logic [PIXEL_BITS+3:0]     mean_s1_snap_x;
  logic [PIXEL_BITS+3:0]     mean_s1_snap_y;
  logic [PIXEL_BITS:0]       mean_s1_center_x;
  logic [PIXEL_BITS:0]       mean_s1_center_y;
  logic [EMPTY_COPIES-1:0]   mean_s1_empty;

  always_ff @(posedge clk) begin
    mean_s1_count_x <= count[1];
    mean_s1_count_y <= count[3];
    mean_s1_triple_x <= triple_x;
    mean_s1_triple_y <= triple_y;
    mean_s1_remainder_x <= first_remainder_x;
    mean_s1_remainder_y <= first_remainder_y;
    mean_s1_quotient_x <= first_quotient_x[1:0];
    mean_s1_quotient_y <= first_quotient_y[1:0];
    mean_s1_last_x <= sum_x[1:0];
    mean_s1_last_y <= sum_y[1:0];
    mean_s1_mean_x <= origin_x + PIXEL_BITS'(first_quotient_x[3:2]);
    mean_s1_mean_y <= origin_y + PIXEL_BITS'(first_quotient_y[3:2]);
    mean_s1_snap_x <= {origin_x + PIXEL_BITS'(nearest_x[5:4]), nearest_x[3:0]};
    mean_s1_snap_y <= {origin_y + PIXEL_BITS'(nearest_y[5:4]), nearest_y[3:0]};
    mean_s1_center_x <= {origin_x + ((PIXEL_BITS'(1) << mean_hold_width_log) >> 1), mean_hold_width_log == 2'd0};
    mean_s1_center_y <= {origin_y + ((PIXEL_BITS'(1) << mean_hold_height_log) >> 1), mean_hold_height_log == 2'd0};
    mean_s1_empty <= {EMPTY_COPIES{count[3] == '0}};
  end

  // Last steps of the divisions and the choice of position
  logic [2*SECOND_STEPS-1:0] second_quotient_x;
  logic [2*SECOND_STEPS-1:0] second_quotient_y;
  logic [REMAINDER_BITS-1:0] second_remainder_x;
  logic [REMAINDER_BITS-1:0] second_remainder_y;
  logic [POSITION_BITS-1:0]  chosen_x;
  logic [POSITION_BITS-1:0]  chosen_y;

  always_comb begin
    second_remainder_x = mean_s1_remainder_x;
    second_remainder_y = mean_s1_remainder_y;
    for (int i = SECOND_STEPS - 1; i >= 0; i--) begin
      automatic logic [1:0] next_x = i == SECOND_STEPS - 1 ? mean_s1_last_x : 2'd0;
      automatic logic [1:0] next_y = i == SECOND_STEPS - 1 ? mean_s1_last_y : 2'd0;

      {second_quotient_x[2*i +: 2], second_remainder_x} = divide_step(second_remainder_x, next_x, mean_s1_count_x,
                                                                       mean_s1_triple_x);
      {second_quotient_y[2*i +: 2], second_remainder_y} = divide_step(second_remainder_y, next_y, mean_s1_count_y,
                                                                       mean_s1_triple_y);
    end

    for (int bit_index = 0; bit_index < POSITION_BITS; bit_index++) begin
      automatic logic [POSITION_BITS-1:0] center_x = {mean_s1_center_x, 7'd0};
      automatic logic [POSITION_BITS-1:0] center_y = {mean_s1_center_y, 7'd0};
      automatic logic [POSITION_BITS-1:0] mean_x = {mean_s1_mean_x, mean_s1_quotient_x, second_quotient_x};
      automatic logic [POSITION_BITS-1:0] mean_y = {mean_s1_mean_y, mean_s1_quotient_y, second_quotient_y};
      automatic logic [POSITION_BITS-1:0] snap_x = {mean_s1_snap_x, 4'd0};
      automatic logic [POSITION_BITS-1:0] snap_y = {mean_s1_snap_y, 4'd0};
      automatic logic empty_x = mean_s1_empty[bit_index / LOAD_GROUP];
      automatic logic empty_y = mean_s1_empty[(POSITION_BITS + bit_index) / LOAD_GROUP];

      chosen_x[bit_index] = empty_x ? center_x[bit_index] : mean_inside ? mean_x[bit_index] : snap_x[bit_index];
      chosen_y[bit_index] = empty_y ? center_y[bit_index] : mean_inside ? mean_y[bit_index] : snap_y[bit_index];
    end
  end

  // Stage 2, one copy of the position per plane unit
  logic [PLANE_COPIES-1:0][POSITION_BITS-1:0] mean_s2_x;
  logic [PLANE_COPIES-1:0][POSITION_BITS-1:0] mean_s2_y;
  logic                                       mean_s2_snapped;
  logic                                       mean_s2_empty;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < PLANE_COPIES; copy++) begin
      for (int bit_index = 0; bit_index < POSITION_BITS; bit_index++) begin
        if (position_load[(2 * copy * POSITION_BITS + bit_index) / LOAD_GROUP]) begin
          mean_s2_x[copy][bit_index] <= chosen_x[bit_index];
        end
        if (position_load[((2 * copy + 1) * POSITION_BITS + bit_index) / LOAD_GROUP]) begin
          mean_s2_y[copy][bit_index] <= chosen_y[bit_index];
        end
      end
    end
    if (position_load[POSITION_COPIES-1]) begin
      mean_s2_snapped <= !mean_s1_empty[0] && !mean_inside;
      mean_s2_empty <= mean_s1_empty[0];
    end
  end

  assign position_x = mean_s2_x;
  assign position_y = mean_s2_y;
  assign snapped = mean_s2_snapped;
  assign empty = mean_s2_empty;

endmodule
