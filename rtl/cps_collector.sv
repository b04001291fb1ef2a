// Collector: output register of the OR of both sides' result chains
module cps_collector
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [CHAIN_BITS-1:0]  chain_west,
  input  logic [CHAIN_BITS-1:0]  chain_east,
  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data
);

  logic                        reset_late_n;
  logic [RESULT_USED_BITS-1:0] res_used;

  // res_valid sees the reset one cycle after the tiles do. A result that a tile still presents at the edge where
  // the tiles' reset takes effect then leaves whole, and res_data is zero whenever res_valid is low.
  always_ff @(posedge clk) begin
    reset_late_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_late_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= chain_west[RESULT_BITS] | chain_east[RESULT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    res_used <= chain_west[RESULT_USED_BITS-1:0] | chain_east[RESULT_USED_BITS-1:0];
  end

  // The result format ends below the top bits, and the tiles drive them low, so no register holds them.
  assign res_data = {{(RESULT_BITS - RESULT_USED_BITS){1'b0}}, res_used};

endmodule
