// FP32 unit latencies and shared constants
package cps_fp_pkg;

  // Register stages from operands to result
  localparam int FMUL_LATENCY = 2;
  localparam int FADD_LATENCY = 3;
  localparam int FRCP_LATENCY = 5;
  localparam int PLANE_LATENCY = 8;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Adder operands after ordering and alignment
  // The smaller significand is already inverted for a subtraction.
  typedef struct packed {
    logic [26:0] larger;
    logic [26:0] smaller;
    logic        subtract;
    logic [7:0]  exponent;
    logic        sign;
    logic        zero_sign;
    logic        nan;
    logic        infinite;
    logic        infinite_sign;
  } fadd_aligned_t;

  // Adder sum before normalization
  // The leading zero count also comes one-hot, split into a shift by fours and a shift
  // by ones, each held twice, since each copy steers half of the normalization.
  typedef struct packed {
    logic [27:0]     sum;
    logic [1:0][6:0] coarse_shift;
    logic [1:0][3:0] fine_shift;
    logic [4:0]      leading_zeros;
    logic [7:0]      exponent;
    logic            sign;
    logic            zero_sign;
    logic            nan;
    logic            infinite;
    logic            infinite_sign;
  } fadd_sum_t;

  function automatic logic [4:0] trailing_zero_count(input logic [23:0] value);
    trailing_zero_count = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zero_count = 5'(i);
      end
    end
  endfunction

  function automatic logic [4:0] leading_zero_count_28(input logic [27:0] value);
    leading_zero_count_28 = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        leading_zero_count_28 = 5'(27 - i);
      end
    end
  endfunction

endpackage
