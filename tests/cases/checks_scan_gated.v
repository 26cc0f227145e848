// Clock gate whose test enable is tied low, so its flop never shifts
module checks_scan_block (clk, rst_n, scan_en, test_mode, d_in, d_out, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input d_in;
  output d_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire gated_clk;
  wire si0;
  wire q0;
  wire q1;
  wire q1_n;
  wire q2;
  wire q3;
  wire q4;
  wire q5;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk), .ENA(low), .SE(low), .CLK(clk));

  BUFx2_ASAP7_75t_R buffer0 (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_R flop0 (.QN(q0), .D(d_in), .SE(scan_en), .SI(si0), .CLK(clk));
  SDFHx1_ASAP7_75t_R flop1 (.QN(q1), .D(q0), .SE(scan_en), .SI(q0), .CLK(gated_clk));
  INVx1_ASAP7_75t_R inverter1 (.A(q1), .Y(q1_n));
  SDFHx1_ASAP7_75t_R flop2 (.QN(q2), .D(q1), .SE(scan_en), .SI(q1_n), .CLK(clk));
  BUFx2_ASAP7_75t_R buffer2 (.A(q2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R flop3 (.QN(q3), .D(q2), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R flop4 (.QN(q4), .D(q3), .SE(scan_en), .SI(q3), .CLK(clk));
  SDFHx1_ASAP7_75t_R flop5 (.QN(q5), .D(q4), .SE(scan_en), .SI(q4), .CLK(clk));
  BUFx2_ASAP7_75t_R buffer5 (.A(q5), .Y(d_out));
  assign scan_out[1] = q5;
endmodule
