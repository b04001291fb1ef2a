// FP32 plane P = (A * x + B * y) + C, each product and sum rounded on its own, with x
// and y unsigned fixed point in 1/256 pixel. In the first stage each position is
// shifted by whole bytes, so that its product with the coefficient significand has its
// leading one in the top byte, and the second stage rounds that product where the
// remaining leading zeros put it. Stages three to five add the products, and stages six
// to eight add C, which waits in a line of registers.
module cps_plane_eval
  import cps_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [20:0] x,
  input  logic [20:0] y,
  output logic [31:0] result
);

  localparam int LATENCY = PLANE_LATENCY;

  // Product state between the two multiply stages
  // The fine shift is held one-hot five times, for the injection and for each half of
  // the low and the high case fraction.
  typedef struct packed {
    logic [47:0]     sum;
    logic [47:0]     carry;
    logic [4:0][7:0] fine_shift;
    logic [7:0]      exponent_low;
    logic [7:0]      exponent_high;
    logic            overflow_low;
    logic            overflow_high;
    logic            underflow_low;
    logic            underflow_high;
    logic            tie_low;
    logic            tie_high;
    logic            sign;
    logic            nan;
    logic            infinite;
    logic            zero;
  } partial_product_t;

  logic [31:0]      coefficients [2];
  logic [20:0]      positions [2];
  partial_product_t partial_products [2];
  partial_product_t pln_s1_products [2];
  logic [31:0]      products [2];
  logic [31:0]      pln_s2_products [2];

  assign coefficients[0] = a;
  assign coefficients[1] = b;
  assign positions[0] = x;
  assign positions[1] = y;

  for (genvar term = 0; term < 2; term++) begin : g_product
    logic [31:0] coefficient;
    logic [20:0] position;

    assign coefficient = coefficients[term];
    assign position = positions[term];

    // Operand fields
    logic [7:0]  exponent;
    logic        coefficient_zero;
    logic        coefficient_infinite;
    logic        coefficient_nan;
    logic        position_zero;
    logic [23:0] significand;

    assign exponent = coefficient[30:23];
    assign coefficient_zero = exponent == 8'd0;
    assign coefficient_infinite = exponent == 8'hFF && coefficient[22:0] == 23'd0;
    assign coefficient_nan = exponent == 8'hFF && coefficient[22:0] != 23'd0;
    assign position_zero = position == 21'd0;
    assign significand = {1'b1, coefficient[22:0]};

    // Byte and fine shifts
    // After the byte shift the position's leading one lies in bits 16 to 23, and the
    // fine shift counts the zeros above it.
    logic [1:0]  byte_shift;
    logic [23:0] position_aligned;
    logic [2:0]  fine_shift;

    assign byte_shift = position[20:16] != 5'd0 ? 2'd0 : position[15:8] != 8'd0 ? 2'd1 : 2'd2;
    assign position_aligned = {3'd0, position} << (8 * byte_shift);
    assign fine_shift = 3'(leading_zero_count_28({position_aligned[23:16], 20'd0}));

    // Product rows
    // The coefficient is the recoded operand, since the aligned position comes too late
    // for recoding. Its NaN flag is the bit below it, so row 0 is selected through
    // recoding gates and not straight from the register behind the port.
    logic [47:0] rows [13];
    logic [47:0] reduced [2];

    cps_fbooth #(
      .MULTIPLICAND_WIDTH (24),
      .MULTIPLIER_WIDTH   (24),
      .WIDTH              (48)
    ) u_rows (
      .multiplicand   (position_aligned),
      .multiplier     (significand),
      .below          (coefficient_nan),
      .rows           (rows),
      .last_increment ()
    );

    cps_fcsa #(
      .ROWS  (13),
      .WIDTH (48)
    ) u_tree (
      .rows    (rows),
      .reduced (reduced)
    );

    // Exponent for a normalized product below 2 (low) and from 2 up (high)
    logic [9:0] exponent_low;

    assign exponent_low = 10'(exponent) + 10'd15 - 10'(8 * byte_shift) - 10'(fine_shift);

    // Exact halfway products
    logic [5:0] trailing_zeros;

    assign trailing_zeros = 6'(trailing_zero_count(significand)) + 6'(trailing_zero_count({3'd0, position}))
                          + 6'(8 * byte_shift) + 6'(fine_shift);

    always_comb begin
      partial_products[term].sum = reduced[0];
      partial_products[term].carry = reduced[1];
      for (int copy = 0; copy < 5; copy++) begin
        partial_products[term].fine_shift[copy] = 8'd1 << fine_shift;
      end
      partial_products[term].exponent_low = exponent_low[7:0];
      partial_products[term].exponent_high = exponent_low[7:0] + 8'd1;
      partial_products[term].overflow_low = $signed(exponent_low) >= 10'sd255;
      partial_products[term].overflow_high = $signed(exponent_low) >= 10'sd254;
      partial_products[term].underflow_low = $signed(exponent_low) <= 10'sd0;
      partial_products[term].underflow_high = $signed(exponent_low) <= -10'sd1;
      partial_products[term].tie_low = trailing_zeros == 6'd22;
      partial_products[term].tie_high = trailing_zeros == 6'd23;
      partial_products[term].sign = coefficient[31];
      partial_products[term].nan = coefficient_nan || (coefficient_infinite && position_zero);
      partial_products[term].infinite = coefficient_infinite;
      partial_products[term].zero = coefficient_zero || position_zero;
    end

    // Rounding at the injected position
    // With the fine shift f, the product's leading one is bit 47 - f or 46 - f, and
    // the half unit goes to bit 22 - f or 23 - f.
    partial_product_t held;
    logic [47:0]      injection_low;
    logic [47:0]      injection_high;
    logic [47:0]      rounded_low;
    logic [47:0]      rounded_high;
    logic             high;
    logic [22:0]      fraction_low;
    logic [22:0]      fraction_high;
    logic [22:0]      fraction;
    logic [7:0]       product_exponent;
    logic             overflow;
    logic             underflow;

    assign held = pln_s1_products[term];

    always_comb begin
      injection_low = '0;
      injection_high = '0;
      high = 1'b0;
      fraction_low = '0;
      fraction_high = '0;
      for (int shift = 0; shift < 8; shift++) begin
        injection_low[22 - shift] = held.fine_shift[0][shift];
        injection_high[23 - shift] = held.fine_shift[0][shift];
      end

      rounded_low = held.sum + held.carry + injection_low;
      rounded_high = held.sum + held.carry + injection_high;

      for (int shift = 0; shift < 8; shift++) begin
        high = high | (held.fine_shift[0][shift] & rounded_low[47 - shift]);
        fraction_low[22:12] = fraction_low[22:12] | ({11{held.fine_shift[1][shift]}} & rounded_low[35 - shift +: 11]);
        fraction_low[11:0] = fraction_low[11:0] | ({12{held.fine_shift[2][shift]}} & rounded_low[23 - shift +: 12]);
        fraction_high[22:12] = fraction_high[22:12] | ({11{held.fine_shift[3][shift]}} & rounded_high[36 - shift +: 11]);
        fraction_high[11:0] = fraction_high[11:0] | ({12{held.fine_shift[4][shift]}} & rounded_high[24 - shift +: 12]);
      end
      fraction_low[0] = fraction_low[0] && !held.tie_low;
      fraction_high[0] = fraction_high[0] && !held.tie_high;

      fraction = high ? fraction_high : fraction_low;
      product_exponent = high ? held.exponent_high : held.exponent_low;
      overflow = high ? held.overflow_high : held.overflow_low;
      underflow = high ? held.underflow_high : held.underflow_low;

      if (held.nan) begin
        products[term] = CANONICAL_NAN;
      end else if (held.infinite || (!held.zero && overflow)) begin
        products[term] = {held.sign, 8'hFF, 23'd0};
      end else if (held.zero || underflow) begin
        products[term] = {held.sign, 31'd0};
      end else begin
        products[term] = {held.sign, product_exponent, fraction};
      end
    end
  end

  // Stage 1 and 2 registers
  logic [31:0] pln_s1_c;
  logic [31:0] pln_s2_c;

  always_ff @(posedge clk) begin
    pln_s1_products <= partial_products;
    pln_s1_c <= c;
    pln_s2_products <= products;
    pln_s2_c <= pln_s1_c;
  end

  // Product sum, stages 3 to 5
  fadd_aligned_t product_aligned;
  fadd_aligned_t pln_s3_aligned;
  fadd_sum_t     product_summed;
  fadd_sum_t     pln_s4_summed;
  logic [31:0]   product_sum;
  logic [31:0]   pln_s5_sum;
  logic [31:0]   pln_s3_c;
  logic [31:0]   pln_s4_c;
  logic [31:0]   pln_s5_c;

  cps_fadd_align u_product_align (
    .a       (pln_s2_products[0]),
    .b       (pln_s2_products[1]),
    .aligned (product_aligned)
  );

  cps_fadd_sum u_product_sum (
    .aligned (pln_s3_aligned),
    .summed  (product_summed)
  );

  cps_fadd_round u_product_round (
    .summed (pln_s4_summed),
    .result (product_sum)
  );

  always_ff @(posedge clk) begin
    pln_s3_aligned <= product_aligned;
    pln_s3_c <= pln_s2_c;
    pln_s4_summed <= product_summed;
    pln_s4_c <= pln_s3_c;
    pln_s5_sum <= product_sum;
    pln_s5_c <= pln_s4_c;
  end

  // Addition of C, stages 6 to 8
  fadd_aligned_t plane_aligned;
  fadd_aligned_t pln_s6_aligned;
  fadd_sum_t     plane_summed;
  fadd_sum_t     pln_s7_summed;
  logic [31:0]   plane;
  logic [31:0]   pln_s8_result;

  cps_fadd_align u_plane_align (
    .a       (pln_s5_sum),
    .b       (pln_s5_c),
    .aligned (plane_aligned)
  );

  cps_fadd_sum u_plane_sum (
    .aligned (pln_s6_aligned),
    .summed  (plane_summed)
  );

  cps_fadd_round u_plane_round (
    .summed (pln_s7_summed),
    .result (plane)
  );

  always_ff @(posedge clk) begin
    pln_s6_aligned <= plane_aligned;
    pln_s7_summed <= plane_summed;
    pln_s8_result <= plane;
  end

  assign result = pln_s8_result;

endmodule
