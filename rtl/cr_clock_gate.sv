// Clock gate built on the kit's integrated clock-gating cell.
module cr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
