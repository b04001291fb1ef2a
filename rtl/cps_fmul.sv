// FP32 multiply with the block's rounding and flush rules. The first stage reduces the
// radix-4 Booth partial products to a carry-save pair and works out the exponent, the
// special cases and exact ties. The second stage adds the pair twice, with the rounding
// half unit at each of the two possible positions, and keeps the sum that matches the
// product's leading bit.
module cps_fmul
  import cps_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam int LATENCY = FMUL_LATENCY;

  // Operand fields
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_infinite = a_exponent == 8'hFF && a[22:0] == 23'd0;
  assign b_infinite = b_exponent == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a_exponent == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b_exponent == 8'hFF && b[22:0] != 23'd0;

  // Special results
  logic nan;
  logic infinite;
  logic zero;

  assign nan = a_nan || b_nan || (a_infinite && b_zero) || (a_zero && b_infinite);
  assign infinite = a_infinite || b_infinite;
  assign zero = a_zero || b_zero;

  // Exponent for a product below 2 (low) and from 2 up (high)
  logic [8:0] exponent_sum;
  logic       overflow_low;
  logic       overflow_high;
  logic       underflow_low;
  logic       underflow_high;
  logic [7:0] exponent_low;
  logic [7:0] exponent_high;

  assign exponent_sum = a_exponent + b_exponent;
  assign overflow_low = exponent_sum >= 9'd382;
  assign overflow_high = exponent_sum >= 9'd381;
  assign underflow_low = exponent_sum <= 9'd127;
  assign underflow_high = exponent_sum <= 9'd126;
  assign exponent_low = exponent_sum[7:0] + 8'd129;
  assign exponent_high = exponent_sum[7:0] + 8'd130;

  // Exact halfway products
  // The product's trailing zero count is the sum of the operands' counts, so a tie
  // is known without looking at the low product bits.
  logic [5:0] trailing_zeros;
  logic       tie_low;
  logic       tie_high;

  assign trailing_zeros = trailing_zero_count(a_significand) + trailing_zero_count(b_significand);
  assign tie_low = trailing_zeros == 6'd22;
  assign tie_high = trailing_zeros == 6'd23;

  // Booth partial products
  // A signed row carries an inverted sign bit instead of a sign extension, and the
  // constant that completes the extensions is folded into the rounding constants. The
  // NaN flag of a is the bit below its significand, so row 0 is selected through
  // recoding gates. It only alters products that are never used. Each bit of b reaches
  // about 26 row gates, so b should come from logic rather than straight from a register.
  logic [25:0] a_extended;
  logic [12:0] negative;
  logic [47:0] rows [13];

  assign a_extended = {2'b00, a_significand};

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      logic low;
      logic one;
      logic two;
      logic [24:0] magnitude;

      low = i == 0 ? a_nan : a_extended[2 * i - 1];
      one = a_extended[2 * i] ^ low;
      two = (a_extended[2 * i + 1] && !a_extended[2 * i] && !low) || (!a_extended[2 * i + 1] && a_extended[2 * i] && low);
      negative[i] = a_extended[2 * i + 1] && !(a_extended[2 * i] && low);
      magnitude = (one ? {1'b0, b_significand} : 25'd0) | (two ? {b_significand, 1'b0} : 25'd0);
      rows[i] = 48'({!negative[i], magnitude ^ {25{negative[i]}}}) << (2 * i);
    end
    for (int i = 1; i < 13; i++) begin
      rows[i][2 * i - 2] = negative[i - 1];
    end
  end

  // Carry-save reduction
  logic [47:0] product [2];

  cps_fcsa #(
    .ROWS  (13),
    .WIDTH (48)
  ) u_tree (
    .rows    (rows),
    .reduced (product)
  );

  // Stage 1 registers
  logic [47:0] fmul_s1_sum;
  logic [47:0] fmul_s1_carry;
  logic        fmul_s1_sign;
  logic        fmul_s1_nan;
  logic        fmul_s1_infinite;
  logic        fmul_s1_zero;
  logic        fmul_s1_overflow_low;
  logic        fmul_s1_overflow_high;
  logic        fmul_s1_underflow_low;
  logic        fmul_s1_underflow_high;
  logic [7:0]  fmul_s1_exponent_low;
  logic [7:0]  fmul_s1_exponent_high;
  logic        fmul_s1_tie_low;
  logic        fmul_s1_tie_high;

  always_ff @(posedge clk) begin
    fmul_s1_sum <= product[0];
    fmul_s1_carry <= product[1];
    fmul_s1_sign <= a[31] ^ b[31];
    fmul_s1_nan <= nan;
    fmul_s1_infinite <= infinite;
    fmul_s1_zero <= zero;
    fmul_s1_overflow_low <= overflow_low;
    fmul_s1_overflow_high <= overflow_high;
    fmul_s1_underflow_low <= underflow_low;
    fmul_s1_underflow_high <= underflow_high;
    fmul_s1_exponent_low <= exponent_low;
    fmul_s1_exponent_high <= exponent_high;
    fmul_s1_tie_low <= tie_low;
    fmul_s1_tie_high <= tie_high;
  end

  // Rounded sums for both normalizations
  // The constants are the rounding half unit at bit 22 or 23 plus the Booth sign
  // extension constant, minus the sum of 2^(25 + 2i) for rows 0 to 11, modulo 2^48.
  logic [47:0] rounded_low;
  logic [47:0] rounded_high;
  logic        high;

  assign rounded_low = fmul_s1_sum + fmul_s1_carry + 48'h5555_5640_0000;
  assign rounded_high = fmul_s1_sum + fmul_s1_carry + 48'h5555_5680_0000;
  assign high = rounded_low[47];

  // Normalization and packing
  logic [22:0] fraction;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  always_comb begin
    if (high) begin
      fraction = {rounded_high[46:25], rounded_high[24] && !fmul_s1_tie_high};
      exponent = fmul_s1_exponent_high;
      overflow = fmul_s1_overflow_high;
      underflow = fmul_s1_underflow_high;
    end else begin
      fraction = {rounded_low[45:24], rounded_low[23] && !fmul_s1_tie_low};
      exponent = fmul_s1_exponent_low;
      overflow = fmul_s1_overflow_low;
      underflow = fmul_s1_underflow_low;
    end

    if (fmul_s1_nan) begin
      packed_result = CANONICAL_NAN;
    end else if (fmul_s1_infinite || (!fmul_s1_zero && overflow)) begin
      packed_result = {fmul_s1_sign, 8'hFF, 23'd0};
    end else if (fmul_s1_zero || underflow) begin
      packed_result = {fmul_s1_sign, 31'd0};
    end else begin
      packed_result = {fmul_s1_sign, exponent, fraction};
    end
  end

  // Stage 2 register
  logic [31:0] fmul_s2_result;

  always_ff @(posedge clk) begin
    fmul_s2_result <= packed_result;
  end

  assign result = fmul_s2_result;

endmodule
