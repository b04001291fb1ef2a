// FP32 adder, second step: adds or subtracts the aligned significands and counts the
// leading zeros of the sum.
module cps_fadd_sum
  import cps_fp_pkg::*;
(
  input  fadd_aligned_t aligned,
  output fadd_sum_t     summed
);

  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign sum = {1'b0, aligned.larger} + {aligned.subtract, aligned.smaller} + 28'(aligned.subtract);
  assign leading_zeros = leading_zero_count_28(sum);

  assign summed.sum = sum;
  assign summed.coarse_shift = {2{7'd1 << leading_zeros[4:2]}};
  assign summed.fine_shift = {2{4'd1 << leading_zeros[1:0]}};
  assign summed.leading_zeros = leading_zeros;
  assign summed.exponent = aligned.exponent;
  assign summed.sign = aligned.sign;
  assign summed.zero_sign = aligned.zero_sign;
  assign summed.nan = aligned.nan;
  assign summed.infinite = aligned.infinite;
  assign summed.infinite_sign = aligned.infinite_sign;

endmodule
