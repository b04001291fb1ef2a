// Two blocks in a row on a long wire, between a launch and a capture register
module flat_case (clk, scan_en, test_mode, data, result);
  input clk;
  input scan_en;
  input test_mode;
  input data;
  output result;

  wire launched_n;
  wire link;
  wire returned;

  DFFHQNx1_ASAP7_75t_R \u_feeder.data_q  (.CLK(clk), .D(data), .QN(launched_n));
  flat_case_block \g_block[0].u_block  (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .in(launched_n),
    .out(link));
  flat_case_block \g_block[1].u_block  (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .in(link),
    .out(returned));
  DFFHQNx1_ASAP7_75t_R \u_collector.result_q  (.CLK(clk), .D(returned), .QN(result));
endmodule
