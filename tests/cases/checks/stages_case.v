// Two adder stages with next to no logic between their registers
module stages_case (
  input  clk,
  input  data,
  output result
);

  wire captured_n;
  wire captured;
  wire first_n;

  DFFHQNx1_ASAP7_75t_R cap_s1_data (.CLK(clk), .D(data), .QN(captured_n));
  INVx1_ASAP7_75t_R invert (.A(captured_n), .Y(captured));
  DFFHQNx1_ASAP7_75t_R fadd_s1_value (.CLK(clk), .D(captured), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R fadd_s2_value (.CLK(clk), .D(first_n), .QN(result));

endmodule
