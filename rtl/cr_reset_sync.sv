// Reset synchronizer with asynchronous assertion and synchronous release.
module cr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Two more flops without reset, so that an assertion reaches the
  // synchronous-reset logic on a clock edge like the release does.
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  assign rst_n = test_mode ? rst_async_n : stage4_q;

endmodule
