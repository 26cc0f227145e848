// Small hierarchy whose gather flop is clocked through a long buffer chain
module checks_flat_tile (clk, scan_en, d_in, d_out, scan_in, scan_out);
  input clk;
  input scan_en;
  input d_in;
  output d_out;
  input scan_in;
  output scan_out;
  wire gated_clk;
  wire q;

  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk), .ENA(d_in), .SE(scan_en), .CLK(clk));
  SDFHx1_ASAP7_75t_R flop (.QN(q), .D(d_in), .SE(scan_en), .SI(scan_in), .CLK(gated_clk));
  BUFx2_ASAP7_75t_R out (.A(q), .Y(d_out));
  BUFx2_ASAP7_75t_R chain (.A(q), .Y(scan_out));
endmodule

module checks_flat_gather (clk, scan_en, d_in, d_out, scan_in, scan_out);
  input clk;
  input scan_en;
  input d_in;
  output d_out;
  input scan_in;
  output scan_out;
  wire q;
  wire clk_0;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;
  wire clk_6;
  wire clk_7;
  wire clk_8;
  wire clk_9;
  wire clk_10;
  wire clk_11;
  wire clk_12;
  wire clk_13;
  wire clk_14;
  wire clk_15;
  wire clk_16;

  assign clk_0 = clk;
  BUFx2_ASAP7_75t_R delay0 (.A(clk_0), .Y(clk_1));
  BUFx2_ASAP7_75t_R delay1 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R delay2 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R delay3 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_R delay4 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_R delay5 (.A(clk_5), .Y(clk_6));
  BUFx2_ASAP7_75t_R delay6 (.A(clk_6), .Y(clk_7));
  BUFx2_ASAP7_75t_R delay7 (.A(clk_7), .Y(clk_8));
  BUFx2_ASAP7_75t_R delay8 (.A(clk_8), .Y(clk_9));
  BUFx2_ASAP7_75t_R delay9 (.A(clk_9), .Y(clk_10));
  BUFx2_ASAP7_75t_R delay10 (.A(clk_10), .Y(clk_11));
  BUFx2_ASAP7_75t_R delay11 (.A(clk_11), .Y(clk_12));
  BUFx2_ASAP7_75t_R delay12 (.A(clk_12), .Y(clk_13));
  BUFx2_ASAP7_75t_R delay13 (.A(clk_13), .Y(clk_14));
  BUFx2_ASAP7_75t_R delay14 (.A(clk_14), .Y(clk_15));
  BUFx2_ASAP7_75t_R delay15 (.A(clk_15), .Y(clk_16));
  SDFHx1_ASAP7_75t_R flop (.QN(q), .D(d_in), .SE(scan_en), .SI(scan_in), .CLK(clk_16));
  BUFx2_ASAP7_75t_R out (.A(q), .Y(d_out));
  BUFx2_ASAP7_75t_R chain (.A(q), .Y(scan_out));
endmodule

module checks_flat_top (clk, scan_en, test_mode, d_in, d_out, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input d_in;
  output d_out;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire [4:0] data;

  checks_flat_tile u_tile0 (.clk(clk), .scan_en(scan_en), .d_in(d_in), .d_out(data[0]), .scan_in(scan_in[0]), .scan_out(scan_out[0]));
  checks_flat_tile u_tile1 (.clk(clk), .scan_en(scan_en), .d_in(data[0]), .d_out(data[1]), .scan_in(scan_in[1]), .scan_out(scan_out[1]));
  checks_flat_tile u_tile2 (.clk(clk), .scan_en(scan_en), .d_in(data[1]), .d_out(data[2]), .scan_in(scan_in[2]), .scan_out(scan_out[2]));
  checks_flat_tile u_tile3 (.clk(clk), .scan_en(scan_en), .d_in(data[2]), .d_out(data[3]), .scan_in(scan_in[3]), .scan_out(scan_out[3]));
  checks_flat_gather u_gather (.clk(clk), .scan_en(scan_en), .d_in(data[3]), .d_out(d_out), .scan_in(scan_in[4]), .scan_out(scan_out[4]));
endmodule
