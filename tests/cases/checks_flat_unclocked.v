// Small hierarchy whose gather flop has its clock pin tied low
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
  wire low;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R flop (.QN(q), .D(d_in), .SE(scan_en), .SI(scan_in), .CLK(low));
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
