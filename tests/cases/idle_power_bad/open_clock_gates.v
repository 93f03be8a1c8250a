// Clock gates that never close, so every gated register keeps its clock.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  assign GCLK = CLK;
endmodule

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  assign GCLK = CLK;
endmodule
