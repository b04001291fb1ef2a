// Edge test: whether the exact mean of a coarse pixel's covered samples lies inside all three edges. While the
// search runs, each edge's value E at the coarse pixels' origins is kept in a register of its own, first E at the
// quad's origin from stage 1's carry-save words of A * 16x + B * 16y + C, then by adding the edge's step to the
// next coarse pixel. With the totals, stage 2 reduces the partial products of T = n * E + A * Sx + B * Sy to
// carry-save words, and the sign of T is summed out in the next cycle, where the mean unit uses it.
module cps_edge_test
  import cps_pkg::*;
  import cps_tile_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [SCHEDULE_BITS-1:0]                    schedule,
  input  logic [3*EDGE_BITS-1:0]                      edges,
  input  logic [2:0][11:0]                            quad_x,
  input  logic [2:0][11:0]                            quad_y,
  input  logic [2:0][1:0][2:0]                        rate,
  input  logic [2:0][COUNT_SPLIT-1:0][COUNT_BITS-1:0] count,
  input  logic [2:0][1:0][SUM_BITS-1:0]               sum_x,
  input  logic [2:0][1:0][SUM_BITS-1:0]               sum_y,
  output logic                                        mean_inside
);

  localparam int HOLD_BITS = EDGE_A_BITS + EDGE_B_BITS;
  localparam int HOLD_COPIES = copies_for(3 * HOLD_BITS);
  localparam int STEP_COPIES = copies_for(3 * 2 * STEP_BITS);
  localparam int DIAGONAL_HOLD_COPIES = copies_for(3 * STEP_BITS);
  localparam int ORIGIN_COPIES = copies_for(2 * RANGE_BITS);
  localparam int DIAGONAL_COPIES = copies_for(STEP_BITS);
  localparam int ROWS = COUNT_BITS + 2 * SUM_BITS + 1;
  localparam int COORDINATE_BITS = 12;
  localparam int CORNER_ROWS = 2 * COORDINATE_BITS + 2;
  localparam int CORNER_WORDS = 3;
  localparam int TEST_WORDS = 5;

  // E at the quad's origin is loaded with the first totals
  localparam int FIRST_EDGE = TOTALS_EDGE;

  // Each partial-product row is taken as unsigned with its sign bit inverted; these constant rows restore the sums
  function automatic logic [ORIGIN_BITS-1:0] corner_correction();
    logic [ORIGIN_BITS-1:0] correction;
    correction = -(ORIGIN_BITS'(1) << (EDGE_C_BITS - 1));
    for (int i = 0; i < COORDINATE_BITS; i++) begin
      correction = correction - (ORIGIN_BITS'(1) << (EDGE_A_BITS - 1 + 4 + i));
      correction = correction - (ORIGIN_BITS'(1) << (EDGE_B_BITS - 1 + 4 + i));
    end
    return correction;
  endfunction

  function automatic logic [TEST_BITS-1:0] sign_correction();
    logic [TEST_BITS-1:0] correction;
    correction = '0;
    for (int i = 0; i < COUNT_BITS; i++) begin
      correction = correction - (TEST_BITS'(1) << (LIMITED_BITS - 1 + i));
    end
    for (int i = 0; i < SUM_BITS; i++) begin
      correction = correction - (TEST_BITS'(1) << (EDGE_A_BITS - 1 + i));
      correction = correction - (TEST_BITS'(1) << (EDGE_B_BITS - 1 + i));
    end
    return correction;
  endfunction

  // Schedule
  logic [2:0][ORIGIN_COPIES-1:0]   origin_load;
  logic [2:0][ORIGIN_COPIES-1:0]   origin_first;
  logic [2:0][DIAGONAL_COPIES-1:0] origin_diagonal;
  logic [HOLD_COPIES-1:0]          hold_load;
  logic [STEP_COPIES-1:0]          step_load;
  logic [DIAGONAL_HOLD_COPIES-1:0] diagonal_load;

  for (genvar e = 0; e < 3; e++) begin : g_origin_schedule
    cps_tile_enable #(.EDGES(pixel_edges(FIRST_EDGE)), .COPIES(ORIGIN_COPIES)) u_origin_load (
      .clk     (clk),
      .rst_n   (rst_n),
      .schedule(schedule),
      .load    (origin_load[e])
    );

    cps_tile_enable #(.EDGES(one_edge(FIRST_EDGE)), .COPIES(ORIGIN_COPIES)) u_origin_first (
      .clk     (clk),
      .rst_n   (rst_n),
      .schedule(schedule),
      .load    (origin_first[e])
    );

    cps_tile_enable #(.EDGES(one_edge(FIRST_EDGE + 4)), .COPIES(DIAGONAL_COPIES)) u_origin_diagonal (
      .clk     (clk),
      .rst_n   (rst_n),
      .schedule(schedule),
      .load    (origin_diagonal[e])
    );
  end

  cps_tile_enable #(.EDGES(one_edge(TOTALS_EDGE - 1)), .COPIES(HOLD_COPIES)) u_hold_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (hold_load)
  );

  cps_tile_enable #(.EDGES(one_edge(TOTALS_EDGE)), .COPIES(STEP_COPIES)) u_step_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (step_load)
  );

  cps_tile_enable #(.EDGES(one_edge(TOTALS_EDGE + 1)), .COPIES(DIAGONAL_HOLD_COPIES)) u_diagonal_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (diagonal_load)
  );

  // Coefficients of the captured record
  logic signed [EDGE_A_BITS-1:0] coefficient_a [3];
  logic signed [EDGE_B_BITS-1:0] coefficient_b [3];
  logic signed [EDGE_C_BITS-1:0] coefficient_c [3];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      coefficient_a[e] = edges[EDGE_BITS*e +: EDGE_A_BITS];
      coefficient_b[e] = edges[EDGE_BITS*e + EDGE_A_BITS +: EDGE_B_BITS];
      coefficient_c[e] = edges[EDGE_BITS*e + EDGE_A_BITS + EDGE_B_BITS +: EDGE_C_BITS];
    end
  end

  // Coefficients, held past the next quad's beat 1
  logic [3*HOLD_BITS-1:0]        edge_hold;
  logic signed [EDGE_A_BITS-1:0] edge_hold_a [3];
  logic signed [EDGE_B_BITS-1:0] edge_hold_b [3];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      automatic logic [HOLD_BITS-1:0] coefficients = {coefficient_b[e], coefficient_a[e]};

      for (int bit_index = 0; bit_index < HOLD_BITS; bit_index++) begin
        if (hold_load[(HOLD_BITS * e + bit_index) / LOAD_GROUP]) begin
          edge_hold[HOLD_BITS*e + bit_index] <= coefficients[bit_index];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      edge_hold_a[e] = edge_hold[HOLD_BITS*e +: EDGE_A_BITS];
      edge_hold_b[e] = edge_hold[HOLD_BITS*e + EDGE_A_BITS +: EDGE_B_BITS];
    end
  end

  // Steps of E from one coarse pixel's origin to the next: right (to 1), left and down (to 2), then right (to 3)
  logic signed [STEP_BITS-1:0] edge_hold_step [3];
  logic signed [STEP_BITS-1:0] edge_hold_down [3];
  logic signed [STEP_BITS-1:0] edge_hold_diagonal [3];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      automatic logic signed [STEP_BITS-1:0] right = STEP_BITS'(edge_hold_a[e]) <<< (4 + width_log(rate[e][0]));
      automatic logic signed [STEP_BITS-1:0] down = STEP_BITS'(edge_hold_b[e]) <<< (4 + height_log(rate[e][1]));
      automatic logic signed [STEP_BITS-1:0] diagonal = edge_hold_down[e] - edge_hold_step[e];

      for (int bit_index = 0; bit_index < STEP_BITS; bit_index++) begin
        if (step_load[(2 * STEP_BITS * e + bit_index) / LOAD_GROUP]) begin
          edge_hold_step[e][bit_index] <= right[bit_index];
        end
        if (step_load[(2 * STEP_BITS * e + STEP_BITS + bit_index) / LOAD_GROUP]) begin
          edge_hold_down[e][bit_index] <= down[bit_index];
        end
        if (diagonal_load[(STEP_BITS * e + bit_index) / LOAD_GROUP]) begin
          edge_hold_diagonal[e][bit_index] <= diagonal[bit_index];
        end
      end
    end
  end

  // Stage 1: E at the quad's origin, A * 16x + B * 16y + C, in carry-save words
  logic [CORNER_ROWS-1:0][ORIGIN_BITS-1:0]  corner_rows [3];
  logic [CORNER_WORDS-1:0][ORIGIN_BITS-1:0] corner_words [3];
  logic [CORNER_WORDS-1:0][ORIGIN_BITS-1:0] edge_s1_corner [3];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      automatic logic [EDGE_C_BITS-1:0] row_c = coefficient_c[e];

      for (int i = 0; i < COORDINATE_BITS; i++) begin
        automatic logic [EDGE_A_BITS-1:0] row_x = quad_x[e][i] ? coefficient_a[e] : '0;
        automatic logic [EDGE_B_BITS-1:0] row_y = quad_y[e][i] ? coefficient_b[e] : '0;

        row_x[EDGE_A_BITS-1] = ~row_x[EDGE_A_BITS-1];
        row_y[EDGE_B_BITS-1] = ~row_y[EDGE_B_BITS-1];
        corner_rows[e][i] = ORIGIN_BITS'(row_x) << (4 + i);
        corner_rows[e][COORDINATE_BITS + i] = ORIGIN_BITS'(row_y) << (4 + i);
      end
      row_c[EDGE_C_BITS-1] = ~row_c[EDGE_C_BITS-1];
      corner_rows[e][2*COORDINATE_BITS] = ORIGIN_BITS'(row_c);
      corner_rows[e][2*COORDINATE_BITS + 1] = corner_correction();
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_corner
    cps_tile_carry_save #(.ROWS(CORNER_ROWS), .WIDTH(ORIGIN_BITS), .OUTPUTS(CORNER_WORDS)) u_reduce (
      .rows (corner_rows[e]),
      .words(corner_words[e])
    );
  end

  always_ff @(posedge clk) begin
    edge_s1_corner <= corner_words;
  end

  // E at the quad's origin, limited to 2^29 in magnitude.
  // The steps move E by less than 2^23 in a quad, so a limited value stays between 2^28, beyond the range of the
  // products' test, and 2^30, within RANGE_BITS, with the sign of the exact one.
  logic signed [RANGE_BITS-1:0] corner [3];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      automatic logic signed [ORIGIN_BITS-1:0] exact = edge_s1_corner[e][0] + edge_s1_corner[e][1] +
                                                       edge_s1_corner[e][2];
      automatic logic [ORIGIN_BITS-RANGE_BITS+1:0] top = exact[ORIGIN_BITS-1:RANGE_BITS-2];

      corner[e] = exact[RANGE_BITS-1:0];
      if (top != '0 && top != '1) begin
        corner[e] = {exact[ORIGIN_BITS-1], 1'b1, {(RANGE_BITS-2){1'b0}}};
      end
    end
  end

  // Edge value at the origin of the coarse pixel whose totals come next, in two copies: copy 0 for its own steps
  // and for E's range and sign, copy 1 for the products
  logic signed [RANGE_BITS-1:0] edge_origin [3][2];
  logic signed [RANGE_BITS-1:0] moved [3];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      automatic logic signed [STEP_BITS-1:0] delta;

      for (int bit_index = 0; bit_index < STEP_BITS; bit_index++) begin
        delta[bit_index] = origin_diagonal[e][bit_index / LOAD_GROUP] ? edge_hold_diagonal[e][bit_index] :
                           edge_hold_step[e][bit_index];
      end
      moved[e] = edge_origin[e][0] + RANGE_BITS'(delta);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      for (int duplicate = 0; duplicate < 2; duplicate++) begin
        for (int bit_index = 0; bit_index < RANGE_BITS; bit_index++) begin
          automatic int copy = (RANGE_BITS * duplicate + bit_index) / LOAD_GROUP;

          if (origin_load[e][copy]) begin
            edge_origin[e][duplicate][bit_index] <= origin_first[e][copy] ? corner[e][bit_index] :
                                                    moved[e][bit_index];
          end
        end
      end
    end
  end

  // Partial products of T, from the low LIMITED_BITS of E.
  // A * Sx + B * Sy is below 2^28 in magnitude, so where E is 2^28 or more in magnitude, n * E alone gives the sign
  // of T for any n from 1 up, and the next stage takes E's sign instead. Each copy of n takes a part of E's bits.
  logic [ROWS-1:0][TEST_BITS-1:0] rows [3];
  logic [2:0]                     outside;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      automatic logic [RANGE_BITS-LIMITED_BITS:0] top = edge_origin[e][0][RANGE_BITS-1:LIMITED_BITS-1];

      outside[e] = top != '0 && top != '1;
      for (int i = 0; i < COUNT_BITS; i++) begin
        automatic logic [LIMITED_BITS-1:0] row = '0;

        for (int bit_index = 0; bit_index < LIMITED_BITS; bit_index++) begin
          row[bit_index] = count[e][bit_index * COUNT_SPLIT / LIMITED_BITS][i] & edge_origin[e][1][bit_index];
        end
        row[LIMITED_BITS-1] = ~row[LIMITED_BITS-1];
        rows[e][i] = TEST_BITS'(row) << i;
      end
      for (int i = 0; i < SUM_BITS; i++) begin
        automatic logic [EDGE_A_BITS-1:0] row_x;
        automatic logic [EDGE_B_BITS-1:0] row_y;

        for (int bit_index = 0; bit_index < EDGE_A_BITS; bit_index++) begin
          row_x[bit_index] = sum_x[e][bit_index * 2 / EDGE_A_BITS][i] & edge_hold_a[e][bit_index];
          row_y[bit_index] = sum_y[e][bit_index * 2 / EDGE_B_BITS][i] & edge_hold_b[e][bit_index];
        end

        row_x[EDGE_A_BITS-1] = ~row_x[EDGE_A_BITS-1];
        row_y[EDGE_B_BITS-1] = ~row_y[EDGE_B_BITS-1];
        rows[e][COUNT_BITS + i] = TEST_BITS'(row_x) << i;
        rows[e][COUNT_BITS + SUM_BITS + i] = TEST_BITS'(row_y) << i;
      end
      rows[e][ROWS-1] = sign_correction();
    end
  end

  // Stage 2: T in carry-save words, with E's range and sign
  logic [TEST_WORDS-1:0][TEST_BITS-1:0] edge_s2_words [3];
  logic [2:0]                           edge_s2_outside;
  logic [2:0]                           edge_s2_sign;

  for (genvar e = 0; e < 3; e++) begin : g_test
    logic [TEST_WORDS-1:0][TEST_BITS-1:0] words;

    cps_tile_carry_save #(.ROWS(ROWS), .WIDTH(TEST_BITS), .OUTPUTS(TEST_WORDS)) u_reduce (
      .rows (rows[e]),
      .words(words)
    );

    always_ff @(posedge clk) begin
      edge_s2_words[e] <= words;
      edge_s2_outside[e] <= outside[e];
      edge_s2_sign[e] <= edge_origin[e][0][RANGE_BITS-1];
    end
  end

  // Signs of T
  always_comb begin
    mean_inside = 1'b1;
    for (int e = 0; e < 3; e++) begin
      automatic logic [TEST_BITS-1:0] test = '0;

      for (int w = 0; w < TEST_WORDS; w++) begin
        test = test + edge_s2_words[e][w];
      end
      mean_inside = mean_inside & ~(edge_s2_outside[e] ? edge_s2_sign[e] : test[TEST_BITS-1]);
    end
  end

endmodule
