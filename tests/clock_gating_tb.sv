`timescale 1ns/1ps

module clock_gating_tb;

  sarabande_cr_tb bench ();

  // Every slice gets a probe on its own clock and its two local gates.
  bind cr_slice clock_gating_probe u_gating_probe (
    .clk_dsp     (clk_dsp),
    .judge       (clock_gating_tb.bench.rst_dsp_n),
    .slice_clk   (gclk),
    .table_clk   (u_slicer_pd.table_clk),
    .table_write (u_slicer_pd.table_write),
    .steal_clk   (u_ctx_store.steal_clk),
    .steal_start (u_ctx_store.steal_start)
  );

endmodule
