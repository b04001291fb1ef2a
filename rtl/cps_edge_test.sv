// Edge test: whether the exact mean of a coarse pixel's covered samples lies inside all three edges. Each edge's
// value E at the quad's origin, A * 16x + B * 16y + C, is formed on one array of partial products in two passes: the
// x products with C in the first cycle after beat 1, the y products with the first pass's carry-save words in the
// next. E at each later coarse pixel's origin follows by adding the edge's step. With the totals, stage 2 reduces the
// partial products of T = n * E + A * Sx + B * Sy to carry-save words, and the sign of T is summed out in the next
// cycle, where the mean unit uses it.
module cps_edge_test
  import cps_pkg::*;
  import cps_tile_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [SCHEDULE_BITS-1:0]                    schedule,
  input  logic [3*EDGE_BITS-1:0]                      edges,
  input  logic [11:0]                                 quad_x,
  input  logic [11:0]                                 quad_y,
  input  logic [2:0]                                  rate,
  input  logic [2:0][COUNT_SPLIT-1:0][COUNT_BITS-1:0] count,
  input  logic [2:0][1:0][SUM_BITS-1:0]               sum_x,
  input  logic [2:0][1:0][SUM_BITS-1:0]               sum_y,
  output logic                                        mean_inside
);

  localparam int HOLD_BITS = EDGE_A_BITS + EDGE_B_BITS;
  localparam int HOLD_COPIES = copies_for(3 * HOLD_BITS);
  localparam int STEP_COPIES = copies_for(3 * (2 * STEP_BITS + 1));
  localparam int ORIGIN_COPIES = copies_for(2 * RANGE_BITS);
  localparam int STEP_SELECT_COPIES = copies_for(STEP_BITS + 1);
  localparam int ROWS = COUNT_BITS + 2 * SUM_BITS + 1;
  localparam int COORDINATE_BITS = 12;
  localparam int PASS_ROWS = COORDINATE_BITS + 2;
  localparam int PASS_BITS = COORDINATE_BITS + 3 * (EDGE_A_BITS + 2 * CORNER_BITS);
  localparam int PASS_COPIES = copies_for(PASS_BITS);

  // E at the quad's origin is loaded with the first totals, after the two passes and the sum of their words
  localparam int FIRST_EDGE = TOTALS_EDGE;
  localparam int PASS_EDGE = FIRST_EDGE - 2;

  if (PASS_EDGE < 2) begin : g_early
    corner_pass_before_beat_1 early_corner_pass ();
  end

  // Each partial-product row is taken as unsigned with its sign bit inverted; these constant rows restore the sums
  function automatic logic [CORNER_BITS-1:0] corner_correction();
    logic [CORNER_BITS-1:0] correction;
    correction = '0;
    for (int i = 0; i < COORDINATE_BITS; i++) begin
      correction = correction - (CORNER_BITS'(1) << (EDGE_A_BITS - 1 + 4 + i));
      correction = correction - (CORNER_BITS'(1) << (EDGE_B_BITS - 1 + 4 + i));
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
  logic [PASS_COPIES-1:0]          pass_first;
  logic [ORIGIN_COPIES-1:0]        origin_first [3];
  logic [STEP_SELECT_COPIES-1:0]   origin_step [3];
  logic [STEP_SELECT_COPIES-1:0]   origin_diagonal [3];
  logic [HOLD_COPIES-1:0]          hold_load;
  logic [STEP_COPIES-1:0]          step_load;

  cps_tile_enable #(.EDGES(one_edge(PASS_EDGE)), .COPIES(PASS_COPIES)) u_pass_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .schedule(schedule),
    .load    (pass_first)
  );

  for (genvar e = 0; e < 3; e++) begin : g_origin_schedule
    cps_tile_enable #(.EDGES(pixel_edges(FIRST_EDGE) & ~one_edge(FIRST_EDGE)), .COPIES(STEP_SELECT_COPIES))
    u_origin_step (
      .clk     (clk),
      .rst_n   (rst_n),
      .schedule(schedule),
      .load    (origin_step[e])
    );

    cps_tile_enable #(.EDGES(one_edge(FIRST_EDGE)), .COPIES(ORIGIN_COPIES)) u_origin_first (
      .clk     (clk),
      .rst_n   (rst_n),
      .schedule(schedule),
      .load    (origin_first[e])
    );

    cps_tile_enable #(.EDGES(one_edge(FIRST_EDGE + 4)), .COPIES(STEP_SELECT_COPIES)) u_origin_diagonal (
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

  // Shifts for a step of one coarse pixel, 4 plus the size exponent, one-hot for each edge and each half of the step
  logic [2:0][1:0][2:0] edge_select_right;
  logic [2:0][1:0][2:0] edge_select_down;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      for (int half = 0; half < 2; half++) begin
        for (int size_log = 0; size_log < 3; size_log++) begin
          edge_select_right[e][half][size_log] <= width_log(rate) == 2'(size_log);
          edge_select_down[e][half][size_log] <= height_log(rate) == 2'(size_log);
        end
      end
    end
  end

  // Steps of E from one coarse pixel's origin to the next: right (to 1 and to 3), and diagonal, one down and one back
  // to the left (to 2)
  logic signed [STEP_BITS-1:0] edge_hold_right [3];
  logic signed [STEP_BITS:0]   edge_hold_diagonal [3];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      automatic logic signed [STEP_BITS-1:0] right = '0;
      automatic logic signed [STEP_BITS-1:0] down = '0;
      automatic logic signed [STEP_BITS:0]   diagonal;

      for (int size_log = 0; size_log < 3; size_log++) begin
        automatic logic signed [STEP_BITS-1:0] shifted_a = STEP_BITS'(coefficient_a[e]) <<< (4 + size_log);
        automatic logic signed [STEP_BITS-1:0] shifted_b = STEP_BITS'(coefficient_b[e]) <<< (4 + size_log);

        for (int bit_index = 0; bit_index < STEP_BITS; bit_index++) begin
          automatic int half = 2 * bit_index / STEP_BITS;

          right[bit_index] = right[bit_index] | (edge_select_right[e][half][size_log] & shifted_a[bit_index]);
          down[bit_index] = down[bit_index] | (edge_select_down[e][half][size_log] & shifted_b[bit_index]);
        end
      end

      diagonal = (STEP_BITS + 1)'(down) - (STEP_BITS + 1)'(right);

      for (int bit_index = 0; bit_index < STEP_BITS; bit_index++) begin
        if (step_load[((2 * STEP_BITS + 1) * e + bit_index) / LOAD_GROUP]) begin
          edge_hold_right[e][bit_index] <= right[bit_index];
        end
      end
      for (int bit_index = 0; bit_index <= STEP_BITS; bit_index++) begin
        if (step_load[((2 * STEP_BITS + 1) * e + STEP_BITS + bit_index) / LOAD_GROUP]) begin
          edge_hold_diagonal[e][bit_index] <= diagonal[bit_index];
        end
      end
    end
  end

  // Stage 1: E at the quad's origin in carry-save words, the x products and C in the first pass and the y products
  // in the second.
  // C is limited to 2^(CORNER_BITS - 2) in magnitude. The products stay below 2^32, so a limited C gives an E beyond
  // the limit of 2^29 below, with the sign of the exact one, and E fits in CORNER_BITS.
  logic [COORDINATE_BITS-1:0]                coordinate;
  logic [PASS_ROWS-1:0][CORNER_BITS-1:0]     corner_rows [3];
  logic [1:0][CORNER_BITS-1:0]               corner_words [3];
  logic [1:0][CORNER_BITS-1:0]               edge_s1_corner [3];

  always_comb begin
    for (int i = 0; i < COORDINATE_BITS; i++) begin
      coordinate[i] = pass_first[i / LOAD_GROUP] ? quad_x[i] : quad_y[i];
    end

    for (int e = 0; e < 3; e++) begin
      automatic int pass_bit = COORDINATE_BITS + (EDGE_A_BITS + 2 * CORNER_BITS) * e;
      automatic logic [EDGE_A_BITS-1:0] coefficient;
      automatic logic [CORNER_BITS-1:0] limited_c;
      automatic logic [EDGE_C_BITS-CORNER_BITS+1:0] c_top = coefficient_c[e][EDGE_C_BITS-1:CORNER_BITS-2];
      automatic logic [CORNER_BITS-1:0] correction = corner_correction();

      for (int bit_index = 0; bit_index < EDGE_A_BITS; bit_index++) begin
        coefficient[bit_index] = pass_first[(pass_bit + bit_index) / LOAD_GROUP] ? coefficient_a[e][bit_index] :
                                 coefficient_b[e][bit_index];
      end
      for (int i = 0; i < COORDINATE_BITS; i++) begin
        automatic logic [EDGE_A_BITS-1:0] row = coordinate[i] ? coefficient : '0;

        row[EDGE_A_BITS-1] = ~row[EDGE_A_BITS-1];
        corner_rows[e][i] = CORNER_BITS'(row) << (4 + i);
      end

      limited_c = CORNER_BITS'(coefficient_c[e]);
      if (c_top != '0 && c_top != '1) begin
        limited_c = {coefficient_c[e][EDGE_C_BITS-1], 1'b1, {(CORNER_BITS-2){1'b0}}};
      end
      for (int bit_index = 0; bit_index < CORNER_BITS; bit_index++) begin
        automatic int copy_0 = (pass_bit + EDGE_A_BITS + bit_index) / LOAD_GROUP;
        automatic int copy_1 = (pass_bit + EDGE_A_BITS + CORNER_BITS + bit_index) / LOAD_GROUP;

        corner_rows[e][COORDINATE_BITS][bit_index] = pass_first[copy_0] ? limited_c[bit_index] :
                                                     edge_s1_corner[e][0][bit_index];
        corner_rows[e][COORDINATE_BITS + 1][bit_index] = pass_first[copy_1] ? correction[bit_index] :
                                                         edge_s1_corner[e][1][bit_index];
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_corner
    cps_tile_carry_save #(.ROWS(PASS_ROWS), .WIDTH(CORNER_BITS), .OUTPUTS(2)) u_reduce (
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
      automatic logic signed [CORNER_BITS-1:0] exact = edge_s1_corner[e][0] + edge_s1_corner[e][1];
      automatic logic [CORNER_BITS-RANGE_BITS+1:0] top = exact[CORNER_BITS-1:RANGE_BITS-2];

      corner[e] = exact[RANGE_BITS-1:0];
      if (top != '0 && top != '1) begin
        corner[e] = {exact[CORNER_BITS-1], 1'b1, {(RANGE_BITS-2){1'b0}}};
      end
    end
  end

  // Edge value at the origin of the coarse pixel whose totals come next, in two copies: copy 0 for its own steps
  // and for E's range and sign, copy 1 for the products. It loads at every edge, and keeps its value between steps
  // by adding zero.
  logic signed [RANGE_BITS-1:0] edge_origin [3][2];
  logic signed [RANGE_BITS-1:0] moved [3];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      automatic logic signed [STEP_BITS:0] right = (STEP_BITS + 1)'(edge_hold_right[e]);
      automatic logic signed [STEP_BITS:0] step;
      automatic logic                      carry;

      for (int bit_index = 0; bit_index <= STEP_BITS; bit_index++) begin
        step[bit_index] = origin_step[e][bit_index / LOAD_GROUP] &
                          (origin_diagonal[e][bit_index / LOAD_GROUP] ? edge_hold_diagonal[e][bit_index] :
                           right[bit_index]);
      end
      // The carry out of the step's width is one signal, so that the top bits of the origin do not each see the
      // low ones
      {carry, moved[e][STEP_BITS:0]} = {1'b0, edge_origin[e][0][STEP_BITS:0]} + {1'b0, step};
      moved[e][RANGE_BITS-1:STEP_BITS+1] = edge_origin[e][0][RANGE_BITS-1:STEP_BITS+1] +
                                           {(RANGE_BITS-STEP_BITS-1){step[STEP_BITS]}} +
                                           (RANGE_BITS-STEP_BITS-1)'(carry);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      for (int duplicate = 0; duplicate < 2; duplicate++) begin
        for (int bit_index = 0; bit_index < RANGE_BITS; bit_index++) begin
          automatic int copy = (RANGE_BITS * duplicate + bit_index) / LOAD_GROUP;

          edge_origin[e][duplicate][bit_index] <= origin_first[e][copy] ? corner[e][bit_index] : moved[e][bit_index];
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
