// Coarse derivatives: ddx and ddy of b1 and b2 on one FP32 adder. Each difference issues in the cycle that its
// later operand leaves the multiplier, with coarse pixel 0's value taken from the product line and negated.
module cps_derivatives
  import cps_fp_pkg::*;
  import cps_tile_pkg::*;
(
  input  logic                     clk,
  input  logic [SCHEDULE_BITS-1:0] schedule,
  input  logic [31:0]              product,
  input  logic [31:0]              product_two,
  input  logic [31:0]              product_four,
  output logic [31:0]              difference
);

  // ddx takes b1[0] and b2[0] two cycles after they left the multiplier, ddy four cycles after
  localparam int SELECT_COPIES = copies_for(32);

  logic                     later_due;
  logic [SELECT_COPIES-1:0] drv_select_later;

  assign later_due = schedule[DERIVATIVE_ISSUE + 2] | schedule[DERIVATIVE_ISSUE + 3];

  always_ff @(posedge clk) begin
    drv_select_later <= {SELECT_COPIES{later_due}};
  end

  logic [31:0] earlier;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      earlier[bit_index] = drv_select_later[bit_index / LOAD_GROUP] ? product_four[bit_index] :
                           product_two[bit_index];
    end
  end

  cps_fadd u_subtract (
    .clk   (clk),
    .a     (product),
    .b     ({~earlier[31], earlier[30:0]}),
    .result(difference)
  );

endmodule
