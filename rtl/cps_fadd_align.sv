// FP32 adder, first step: orders the operands by magnitude and aligns the smaller
// significand with guard, round and sticky bits.
module cps_fadd_align
  import cps_fp_pkg::*;
(
  input  logic [31:0]   a,
  input  logic [31:0]   b,
  output fadd_aligned_t aligned
);

  // Operand fields
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_infinite = a_exponent == 8'hFF && a[22:0] == 23'd0;
  assign b_infinite = b_exponent == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a_exponent == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b_exponent == 8'hFF && b[22:0] != 23'd0;
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Operand order
  logic        swap;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [7:0]  difference;
  logic [4:0]  smaller_trailing_zeros;
  logic        smaller_zero;

  assign swap = b[30:0] > a[30:0];
  assign larger_significand = swap ? b_significand : a_significand;
  assign smaller_significand = swap ? a_significand : b_significand;
  assign difference = swap ? b_exponent - a_exponent : a_exponent - b_exponent;
  assign smaller_trailing_zeros = swap ? trailing_zero_count(a_significand) : trailing_zero_count(b_significand);
  assign smaller_zero = swap ? a_zero : b_zero;

  // Alignment
  // Shifts of 27 and more leave every bit in the sticky position, so the shift is
  // capped there. The sticky bit comes from the trailing zero count in parallel.
  logic        subtract;
  logic [4:0]  shift;
  logic [49:0] shifted;
  logic        sticky;

  assign subtract = a[31] ^ b[31];
  assign shift = difference > 8'd27 ? 5'd27 : difference[4:0];
  assign shifted = {smaller_significand, 26'd0} >> shift;
  assign sticky = !smaller_zero && 9'(smaller_trailing_zeros) + 9'd3 <= 9'(difference);

  assign aligned.larger = {larger_significand, 3'd0};
  assign aligned.smaller = {shifted[49:24], sticky} ^ {27{subtract}};
  assign aligned.subtract = subtract;
  assign aligned.exponent = swap ? b_exponent : a_exponent;
  assign aligned.sign = swap ? b[31] : a[31];
  assign aligned.zero_sign = a[31] && b[31];
  assign aligned.nan = a_nan || b_nan || (a_infinite && b_infinite && subtract);
  assign aligned.infinite = a_infinite || b_infinite;
  assign aligned.infinite_sign = a_infinite ? a[31] : b[31];

endmodule
