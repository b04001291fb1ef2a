// Reset synchronizer: asserts at once, releases on the second clock edge
module cps_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_n;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      rst_sync_n <= stage1_n;
    end
  end

endmodule
