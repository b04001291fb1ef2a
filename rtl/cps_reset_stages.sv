// Reset of one clock domain: a synchronizer and two plain stages, the second copied per group of loads. The
// synchronizer's output is also given out, for the few flops that drive the other domain: it asserts as soon as the
// reset does, with or without a clock, and releases two edges before the stages do.
module cps_reset_stages #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_async_n,
  output logic              rst_sync_n,
  output logic [COPIES-1:0] reset_n
);

  logic reset_stage1_n;

  cps_reset_sync u_sync (
    .clk        (clk),
    .rst_async_n(rst_async_n),
    .rst_sync_n (rst_sync_n)
  );

  // The synchronizer's output falls at any time in the cycle; both stages make its edges timed
  always_ff @(posedge clk) begin
    reset_stage1_n <= rst_sync_n;
    reset_n <= {COPIES{reset_stage1_n}};
  end

endmodule
