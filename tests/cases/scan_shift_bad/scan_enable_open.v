module scan_enable_open (clk_dsp, scan_en, test_mode, scan_in, scan_out, d);
  input clk_dsp;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  wire gclk;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire low;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_dsp), .ENA(low), .SE(test_mode), .GCLK(gclk));
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(gclk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(gclk), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R u_flop_2 (.CLK(gclk), .D(d), .SE(low), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R u_flop_3 (.CLK(gclk), .D(d), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R u_out (.A(q3), .Y(scan_out[0]));
endmodule
