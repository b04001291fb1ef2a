// FP32 reciprocal, correctly rounded, with the block's flush rules. For a significand M
// we need F = floor(2^48 / M), and (F + 1) / 2 is the result significand, since 1/M is
// never a tie. A table with linear interpolation gives y0 = 2^38 / M to about 2^-13,
// r0 * y0 with the exact remainder r0 = 2^38 - M * y0 gives a correction q, and the
// sign of r0 * 2^10 - M * q picks one of the two values that F can then have.
module cps_frcp
  import cps_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] result
);

  localparam int LATENCY = FRCP_LATENCY;

  // Interpolation table
  // Interval i covers significands 1 + i/128 up to 1 + (i + 1)/128, with its center
  // at (257 + 2i) / 256. The base is 2^15 over the center and the slope 2^9 over the
  // center squared, both rounded to the nearest integer.
  function automatic logic [14:0] base_value(input int index);
    longint denominator;
    denominator = 257 + 2 * index;
    return 15'(((64'd1 << 24) + denominator) / (2 * denominator));
  endfunction

  function automatic logic [8:0] slope_value(input int index);
    longint denominator;
    denominator = 257 + 2 * index;
    return 9'(((64'd1 << 26) + denominator * denominator) / (2 * denominator * denominator));
  endfunction

  logic [14:0] base_table [128];
  logic [8:0]  slope_table [128];

  for (genvar i = 0; i < 128; i++) begin : g_table
    assign base_table[i] = base_value(i);
    assign slope_table[i] = slope_value(i);
  end

  // Operand fields
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        zero;
  logic        infinite;
  logic        nan;
  logic        exact;

  assign exponent = a[30:23];
  assign fraction = a[22:0];
  assign zero = exponent == 8'd0;
  assign infinite = exponent == 8'hFF && fraction == 23'd0;
  assign nan = exponent == 8'hFF && fraction != 23'd0;
  assign exact = fraction == 23'd0;

  // Result exponent
  // A power of two has the exact reciprocal 2^(254 - e), any other significand a
  // reciprocal below 1 and so the exponent 253 - e. Both flush to zero at 0 or below.
  logic [7:0] result_exponent;
  logic       flush;

  assign result_exponent = exact ? 8'd254 - exponent : 8'd253 - exponent;
  assign flush = exact ? exponent == 8'd254 : exponent >= 8'd253;

  // Table index
  // Both tables read the index through an XOR with the all-ones exponent test, which
  // no result with that exponent needs. The index is kept as a wire of its own, so the
  // tables' logic, wide in every index bit, hangs on these gates and not on the
  // register behind the port. The same test is the bit below the recoded offset.
  logic                  special;
  (* keep *) logic [6:0] index;

  assign special = exponent == 8'hFF;
  assign index = fraction[22:16] ^ {7{special}};

  // Estimate y0 = base - slope * offset
  // The offset from the interval center is in units of 2^-17.
  logic signed [9:0] offset;
  logic [25:0]       slope_rows [6];
  logic              slope_increment;
  logic [25:0]       estimate_rows [7];
  logic [25:0]       estimate_reduced [2];

  assign offset = {!fraction[15], fraction[14:6]};

  cps_fbooth #(
    .MULTIPLICAND_WIDTH (9),
    .MULTIPLIER_WIDTH   (10),
    .MULTIPLIER_SIGNED  (1'b1),
    .NEGATE             (1'b1),
    .WIDTH              (26)
  ) u_slope_rows (
    .multiplicand   (slope_table[index]),
    .multiplier     (offset),
    .below          (special),
    .rows           (slope_rows),
    .last_increment (slope_increment)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      estimate_rows[i] = slope_rows[i];
    end
    estimate_rows[6] = {base_table[index], slope_increment, 10'd0};
  end

  cps_fcsa #(
    .ROWS  (7),
    .WIDTH (26)
  ) u_estimate_tree (
    .rows    (estimate_rows),
    .reduced (estimate_reduced)
  );

  // Low estimate bits
  // The low 16 bits are added here, so the next stage adds only the top 10 bits of y0
  // before it recodes them.
  logic [16:0] estimate_low;

  assign estimate_low = {1'b0, estimate_reduced[0][15:0]} + {1'b0, estimate_reduced[1][15:0]};

  // Stage 1 registers
  // The fraction is held twice, since each bit feeds two gates in each of the
  // remainder's eight rows, and each copy takes half of the rows.
  logic [9:0]       rcp_s1_estimate_sum;
  logic [9:0]       rcp_s1_estimate_carry;
  logic [5:0]       rcp_s1_estimate_low;
  logic             rcp_s1_special;
  logic [1:0][22:0] rcp_s1_fraction;
  logic             rcp_s1_sign;
  logic [7:0]       rcp_s1_exponent;
  logic             rcp_s1_nan;
  logic             rcp_s1_infinite_result;
  logic             rcp_s1_zero_result;

  always_ff @(posedge clk) begin
    rcp_s1_estimate_sum <= estimate_reduced[0][25:16];
    rcp_s1_estimate_carry <= estimate_reduced[1][25:16];
    rcp_s1_estimate_low <= estimate_low[16:11];
    rcp_s1_special <= zero || infinite || nan || flush;
    rcp_s1_fraction <= {2{fraction}};
    rcp_s1_sign <= a[31];
    rcp_s1_exponent <= result_exponent;
    rcp_s1_nan <= nan;
    rcp_s1_infinite_result <= zero;
    rcp_s1_zero_result <= infinite || flush;
  end

  // Remainder r0 = 2^38 - M * y0
  // It lies within +-2^25, so the low 26 bits of the product give it exactly.
  logic [14:0] estimate;
  logic [25:0] remainder_rows [9];
  logic [25:0] remainder_reduced [2];

  assign estimate = {rcp_s1_estimate_sum + rcp_s1_estimate_carry + 10'(rcp_s1_estimate_low[5]), rcp_s1_estimate_low[4:0]};

  cps_fbooth #(
    .MULTIPLICAND_WIDTH  (24),
    .MULTIPLICAND_COPIES (2),
    .MULTIPLIER_WIDTH    (15),
    .NEGATE              (1'b1),
    .WIDTH               (26)
  ) u_remainder_rows (
    .multiplicand   ({{1'b1, rcp_s1_fraction[1]}, {1'b1, rcp_s1_fraction[0]}}),
    .multiplier     (estimate),
    .below          (rcp_s1_special),
    .rows           (remainder_rows[0:7]),
    .last_increment (remainder_rows[8][14])
  );

  always_comb begin
    remainder_rows[8][13:0] = '0;
    remainder_rows[8][25:15] = '0;
  end

  cps_fcsa #(
    .ROWS  (9),
    .WIDTH (26)
  ) u_remainder_tree (
    .rows    (remainder_rows),
    .reduced (remainder_reduced)
  );

  // Low remainder bits
  logic [13:0] remainder_low;

  assign remainder_low = {1'b0, remainder_reduced[0][12:0]} + {1'b0, remainder_reduced[1][12:0]};

  // Stage 2 registers
  // The low remainder bits go straight into the rows of the next product, so they are
  // held twice like the fraction.
  logic [12:0]      rcp_s2_remainder_sum;
  logic [12:0]      rcp_s2_remainder_carry;
  logic [1:0][13:0] rcp_s2_remainder_low;
  logic [14:0]      rcp_s2_estimate;
  logic             rcp_s2_special;
  logic [22:0]      rcp_s2_fraction;
  logic             rcp_s2_sign;
  logic [7:0]       rcp_s2_exponent;
  logic             rcp_s2_nan;
  logic             rcp_s2_infinite_result;
  logic             rcp_s2_zero_result;

  always_ff @(posedge clk) begin
    rcp_s2_remainder_sum <= remainder_reduced[0][25:13];
    rcp_s2_remainder_carry <= remainder_reduced[1][25:13];
    rcp_s2_remainder_low <= {2{remainder_low}};
    rcp_s2_estimate <= estimate;
    rcp_s2_special <= rcp_s1_special;
    rcp_s2_fraction <= rcp_s1_fraction[0];
    rcp_s2_sign <= rcp_s1_sign;
    rcp_s2_exponent <= rcp_s1_exponent;
    rcp_s2_nan <= rcp_s1_nan;
    rcp_s2_infinite_result <= rcp_s1_infinite_result;
    rcp_s2_zero_result <= rcp_s1_zero_result;
  end

  // Product r0 * y0
  logic [12:0]      remainder_high;
  logic [1:0][25:0] remainder;
  logic [39:0]      product_rows [8];
  logic [39:0]      product_reduced [2];

  assign remainder_high = rcp_s2_remainder_sum + rcp_s2_remainder_carry + 13'(rcp_s2_remainder_low[0][13]);
  assign remainder[0] = {remainder_high, rcp_s2_remainder_low[0][12:0]};
  assign remainder[1] = {remainder_high, rcp_s2_remainder_low[1][12:0]};

  cps_fbooth #(
    .MULTIPLICAND_WIDTH  (26),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLICAND_COPIES (2),
    .MULTIPLIER_WIDTH    (15),
    .WIDTH               (40)
  ) u_product_rows (
    .multiplicand   (remainder),
    .multiplier     (rcp_s2_estimate),
    .below          (rcp_s2_special),
    .rows           (product_rows),
    .last_increment ()
  );

  cps_fcsa #(
    .ROWS  (8),
    .WIDTH (40)
  ) u_product_tree (
    .rows    (product_rows),
    .reduced (product_reduced)
  );

  // Stage 3 registers
  logic [39:0] rcp_s3_product_sum;
  logic [39:0] rcp_s3_product_carry;
  logic [14:0] rcp_s3_remainder;
  logic [14:0] rcp_s3_estimate;
  logic [22:0] rcp_s3_fraction;
  logic        rcp_s3_sign;
  logic [7:0]  rcp_s3_exponent;
  logic        rcp_s3_nan;
  logic        rcp_s3_infinite_result;
  logic        rcp_s3_zero_result;

  always_ff @(posedge clk) begin
    rcp_s3_product_sum <= product_reduced[0];
    rcp_s3_product_carry <= product_reduced[1];
    rcp_s3_remainder <= remainder[1][14:0];
    rcp_s3_estimate <= rcp_s2_estimate;
    rcp_s3_fraction <= rcp_s2_fraction;
    rcp_s3_sign <= rcp_s2_sign;
    rcp_s3_exponent <= rcp_s2_exponent;
    rcp_s3_nan <= rcp_s2_nan;
    rcp_s3_infinite_result <= rcp_s2_infinite_result;
    rcp_s3_zero_result <= rcp_s2_zero_result;
  end

  // Correction q = floor(r0 * y0 / 2^28) + 1
  // The added one makes F either y0 * 2^10 + q - 1 or y0 * 2^10 + q.
  logic [39:0] correction_scaled;
  logic [11:0] correction;

  assign correction_scaled = rcp_s3_product_sum + rcp_s3_product_carry + 40'h00_1000_0000;
  assign correction = correction_scaled[39:28];

  // Check r0 * 2^10 - M * q
  // F is the larger value exactly when the check is not negative. It lies within
  // +-2^24, so its low 25 bits hold its sign. Two of its four levels are left to the
  // last stage, which is otherwise short.
  logic [24:0] check_rows [9];
  logic [24:0] check_reduced [4];

  cps_fbooth #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (12),
    .MULTIPLIER_SIGNED  (1'b1),
    .NEGATE             (1'b1),
    .WIDTH              (25)
  ) u_check_rows (
    .multiplicand   ({1'b1, rcp_s3_fraction}),
    .multiplier     (correction),
    .below          (1'b0),
    .rows           (check_rows[0:6]),
    .last_increment (check_rows[8][12])
  );

  always_comb begin
    check_rows[7] = {rcp_s3_remainder, 10'd0};
    check_rows[8][11:0] = '0;
    check_rows[8][24:13] = '0;
  end

  cps_fcsa #(
    .ROWS    (9),
    .WIDTH   (25),
    .OUTPUTS (4)
  ) u_check_tree (
    .rows    (check_rows),
    .reduced (check_reduced)
  );

  // Stage 4 registers
  // The correction's sign extends it in both sums, so it has a copy for each half of
  // each extension.
  logic [24:0] rcp_s4_check [4];
  logic [11:0] rcp_s4_correction;
  logic [3:0]  rcp_s4_correction_sign;
  logic [14:0] rcp_s4_estimate;
  logic        rcp_s4_sign;
  logic [7:0]  rcp_s4_exponent;
  logic        rcp_s4_nan;
  logic        rcp_s4_infinite_result;
  logic        rcp_s4_zero_result;

  always_ff @(posedge clk) begin
    rcp_s4_check <= check_reduced;
    rcp_s4_correction <= correction;
    rcp_s4_correction_sign <= {4{correction[11]}};
    rcp_s4_estimate <= rcp_s3_estimate;
    rcp_s4_sign <= rcp_s3_sign;
    rcp_s4_exponent <= rcp_s3_exponent;
    rcp_s4_nan <= rcp_s3_nan;
    rcp_s4_infinite_result <= rcp_s3_infinite_result;
    rcp_s4_zero_result <= rcp_s3_zero_result;
  end

  // Selection and packing
  // A power of two gives the significand 2^24, whose low bits are the zero fraction it
  // needs.
  logic [24:0] check_final [2];
  logic [24:0] check;
  logic        larger;
  logic [25:0] smaller_sum;
  logic [25:0] larger_sum;
  logic [24:0] significand;
  logic [31:0] packed_result;

  cps_fcsa #(
    .ROWS  (4),
    .WIDTH (25)
  ) u_check_final (
    .rows    (rcp_s4_check),
    .reduced (check_final)
  );

  assign check = check_final[0] + check_final[1];
  assign larger = !check[24];
  assign smaller_sum = {1'b0, rcp_s4_estimate, 10'd0} +
                       {{7{rcp_s4_correction_sign[1]}}, {7{rcp_s4_correction_sign[0]}}, rcp_s4_correction};
  assign larger_sum = {1'b0, rcp_s4_estimate, 10'd0} +
                      {{7{rcp_s4_correction_sign[3]}}, {7{rcp_s4_correction_sign[2]}}, rcp_s4_correction} + 26'd1;
  assign significand = larger ? larger_sum[25:1] : smaller_sum[25:1];

  always_comb begin
    if (rcp_s4_nan) begin
      packed_result = CANONICAL_NAN;
    end else if (rcp_s4_infinite_result) begin
      packed_result = {rcp_s4_sign, 8'hFF, 23'd0};
    end else if (rcp_s4_zero_result) begin
      packed_result = {rcp_s4_sign, 31'd0};
    end else begin
      packed_result = {rcp_s4_sign, rcp_s4_exponent, significand[22:0]};
    end
  end

  // Stage 5 register
  logic [31:0] rcp_s5_result;

  always_ff @(posedge clk) begin
    rcp_s5_result <= packed_result;
  end

  assign result = rcp_s5_result;

endmodule
