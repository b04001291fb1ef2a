// FP32 add, rounded to nearest even, with denormal inputs read as zero and results
// below the normal range flushed after rounding.
// The first stage orders the operands by magnitude and aligns the smaller one with
// guard, round and sticky bits. The second stage adds or subtracts the significands
// and counts leading zeros. The third stage normalizes, rounds and packs.
module cps_fadd
  import cps_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam int LATENCY = FADD_LATENCY;

  // Stage 1
  fadd_aligned_t aligned;
  fadd_aligned_t fadd_s1_aligned;

  cps_fadd_align u_align (
    .a       (a),
    .b       (b),
    .aligned (aligned)
  );

  always_ff @(posedge clk) begin
    fadd_s1_aligned <= aligned;
  end

  // Stage 2
  fadd_sum_t summed;
  fadd_sum_t fadd_s2_summed;

  cps_fadd_sum u_sum (
    .aligned (fadd_s1_aligned),
    .summed  (summed)
  );

  always_ff @(posedge clk) begin
    fadd_s2_summed <= summed;
  end

  // Stage 3
  logic [31:0] rounded;
  logic [31:0] fadd_s3_result;

  cps_fadd_round u_round (
    .summed (fadd_s2_summed),
    .result (rounded)
  );

  always_ff @(posedge clk) begin
    fadd_s3_result <= rounded;
  end

  assign result = fadd_s3_result;

endmodule
