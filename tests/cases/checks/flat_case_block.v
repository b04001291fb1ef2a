// Block of the flat timing case: a scan register, a buffer and a gate that test_mode can force high
module flat_case_block (clk, scan_en, test_mode, in, out);
  input clk;
  input scan_en;
  input test_mode;
  input in;
  output out;

  wire q;
  wire delayed;

  SDFHx1_ASAP7_75t_R stage (.CLK(clk), .D(in), .SE(scan_en), .SI(in), .QN(q));
  BUFx2_ASAP7_75t_R delay (.A(q), .Y(delayed));
  OR2x2_ASAP7_75t_R enable_or (.A(delayed), .B(test_mode), .Y(out));
endmodule
