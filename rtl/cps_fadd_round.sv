// FP32 adder, last step: normalizes the sum, rounds it to nearest even and packs the
// result with the flush, overflow and special cases.
module cps_fadd_round
  import cps_fp_pkg::*;
(
  input  fadd_sum_t   summed,
  output logic [31:0] result
);

  // Normalization
  // Two one-hot AND-OR levels, by fours and then by ones. One copy of each shift steers
  // the upper half and the other the lower half, and no sum bit reaches more than
  // seven gates.
  logic [27:0] coarse;
  logic [27:0] normalized;

  always_comb begin
    coarse = '0;
    for (int step = 0; step < 7; step++) begin
      logic [27:0] candidate;

      candidate = summed.sum << (4 * step);
      coarse[27:14] = coarse[27:14] | ({14{summed.coarse_shift[0][step]}} & candidate[27:14]);
      coarse[13:0] = coarse[13:0] | ({14{summed.coarse_shift[1][step]}} & candidate[13:0]);
    end

    normalized = '0;
    for (int step = 0; step < 4; step++) begin
      logic [27:0] candidate;

      candidate = coarse << step;
      normalized[27:14] = normalized[27:14] | ({14{summed.fine_shift[0][step]}} & candidate[27:14]);
      normalized[13:0] = normalized[13:0] | ({14{summed.fine_shift[1][step]}} & candidate[13:0]);
    end
  end

  // Rounding
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;

  assign round_up = normalized[3] && (normalized[2:0] != 3'd0 || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + 25'(round_up);
  assign exponent = 10'(summed.exponent) + 10'd1 - 10'(summed.leading_zeros) + 10'(rounded[24]);

  // Packing
  always_comb begin
    if (summed.nan) begin
      result = CANONICAL_NAN;
    end else if (summed.infinite) begin
      result = {summed.infinite_sign, 8'hFF, 23'd0};
    end else if (summed.sum == 28'd0) begin
      result = {summed.zero_sign, 31'd0};
    end else if (!exponent[9] && exponent[8:0] >= 9'd255) begin
      result = {summed.sign, 8'hFF, 23'd0};
    end else if (exponent[9] || exponent == 10'd0) begin
      result = {summed.sign, 31'd0};
    end else begin
      result = {summed.sign, exponent[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
