// A register that reaches 25 sinks through an inverter and two buffers; the scan input on the tree is not counted
module fanout_case (
  input  clk,
  input  data,
  input  scan_en
);

  wire q_n;
  wire q;
  wire left;
  wire right;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data), .QN(q_n));
  INVx1_ASAP7_75t_R invert (.A(q_n), .Y(q));
  BUFx2_ASAP7_75t_R buffer_left (.A(q), .Y(left));
  BUFx2_ASAP7_75t_R buffer_right (.A(q), .Y(right));
  AND2x2_ASAP7_75t_R load_left_0 (.A(left), .B(left), .Y());
  AND2x2_ASAP7_75t_R load_left_1 (.A(left), .B(left), .Y());
  AND2x2_ASAP7_75t_R load_left_2 (.A(left), .B(left), .Y());
  AND2x2_ASAP7_75t_R load_left_3 (.A(left), .B(left), .Y());
  AND2x2_ASAP7_75t_R load_left_4 (.A(left), .B(left), .Y());
  AND2x2_ASAP7_75t_R load_left_5 (.A(left), .B(left), .Y());
  AND2x2_ASAP7_75t_R load_right_0 (.A(right), .B(right), .Y());
  AND2x2_ASAP7_75t_R load_right_1 (.A(right), .B(right), .Y());
  AND2x2_ASAP7_75t_R load_right_2 (.A(right), .B(right), .Y());
  AND2x2_ASAP7_75t_R load_right_3 (.A(right), .B(right), .Y());
  AND2x2_ASAP7_75t_R load_right_4 (.A(right), .B(right), .Y());
  AND2x2_ASAP7_75t_R load_right_5 (.A(right), .B(right), .Y());
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(left), .SE(scan_en), .SI(right), .QN());

endmodule
