// An edge-unit register whose name follows no stage rule and no listed group
module stages_unplaced_case (
  input  clk,
  input  data,
  output result
);

  wire captured_n;
  wire first_n;

  DFFHQNx1_ASAP7_75t_R cap_s1_data (.CLK(clk), .D(data), .QN(captured_n));
  DFFHQNx1_ASAP7_75t_R edge_total (.CLK(clk), .D(captured_n), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R fadd_s2_value (.CLK(clk), .D(first_n), .QN(result));

endmodule
