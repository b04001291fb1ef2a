// Four short chains on the tile's ports: chain 1 is cut, and chain 2 leaves out its second flop
module cps_tile (clk, rst_n, scan_en, test_mode, bc_wake, bc_sel, bc_data, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input bc_wake;
 input bc_sel;
 input [846:0] bc_data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated_clk;
 wire [3:0] link0;
 wire [3:0] link1;
 wire [3:0] link2;
 wire [4:0] link3;

 ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(bc_wake), .SE(test_mode), .GCLK(gated_clk));

 // chain 0: three flops on clk
 BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]), .Y(link0[0]));
 SDFHx1_ASAP7_75t_R flop0_0 (.CLK(clk), .D(bc_data[0]), .SE(scan_en), .SI(link0[0]), .QN(link0[1]));
 SDFHx1_ASAP7_75t_L flop0_1 (.CLK(clk), .D(bc_data[1]), .SE(scan_en), .SI(link0[1]), .QN(link0[2]));
 SDFHx2_ASAP7_75t_SL flop0_2 (.CLK(clk), .D(bc_data[2]), .SE(scan_en), .SI(link0[2]), .QN(link0[3]));
 BUFx2_ASAP7_75t_R out0 (.A(link0[3]), .Y(scan_out[0]));

 // chain 1: three flops, the second one's scan input tied low
 BUFx2_ASAP7_75t_R in1 (.A(scan_in[1]), .Y(link1[0]));
 SDFHx1_ASAP7_75t_R flop1_0 (.CLK(clk), .D(bc_data[3]), .SE(scan_en), .SI(link1[0]), .QN(link1[1]));
 SDFHx1_ASAP7_75t_R flop1_1 (.CLK(clk), .D(bc_data[4]), .SE(scan_en), .SI(1'b0), .QN(link1[2]));
 SDFHx1_ASAP7_75t_R flop1_2 (.CLK(clk), .D(bc_data[5]), .SE(scan_en), .SI(link1[2]), .QN(link1[3]));
 BUFx2_ASAP7_75t_R out1 (.A(link1[3]), .Y(scan_out[1]));

 // chain 2: three flops on the gated clock, the third fed by the first
 BUFx2_ASAP7_75t_R in2 (.A(scan_in[2]), .Y(link2[0]));
 SDFHx1_ASAP7_75t_R flop2_0 (.CLK(gated_clk), .D(bc_data[6]), .SE(scan_en), .SI(link2[0]), .QN(link2[1]));
 SDFHx1_ASAP7_75t_R flop2_1 (.CLK(gated_clk), .D(bc_data[7]), .SE(scan_en), .SI(link2[1]), .QN(link2[2]));
 SDFHx1_ASAP7_75t_R flop2_2 (.CLK(gated_clk), .D(bc_data[8]), .SE(scan_en), .SI(link2[1]), .QN(link2[3]));
 BUFx2_ASAP7_75t_R out2 (.A(link2[3]), .Y(scan_out[2]));

 // chain 3: four flops on the gated clock
 BUFx2_ASAP7_75t_R in3 (.A(scan_in[3]), .Y(link3[0]));
 SDFHx1_ASAP7_75t_R flop3_0 (.CLK(gated_clk), .D(bc_data[9]), .SE(scan_en), .SI(link3[0]), .QN(link3[1]));
 SDFHx1_ASAP7_75t_R flop3_1 (.CLK(gated_clk), .D(bc_data[10]), .SE(scan_en), .SI(link3[1]), .QN(link3[2]));
 SDFHx1_ASAP7_75t_L flop3_2 (.CLK(gated_clk), .D(bc_data[11]), .SE(scan_en), .SI(link3[2]), .QN(link3[3]));
 SDFHx1_ASAP7_75t_L flop3_3 (.CLK(gated_clk), .D(bc_data[12]), .SE(scan_en), .SI(link3[3]), .QN(link3[4]));
 BUFx2_ASAP7_75t_R out3 (.A(link3[4]), .Y(scan_out[3]));
endmodule
