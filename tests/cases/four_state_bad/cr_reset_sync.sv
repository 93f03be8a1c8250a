// Reset synchronizer that has lost its asynchronous clear, so no reset reaches the logic.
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

  always_ff @(posedge clk) begin
    stage1_q <= 1'b1;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  assign rst_n = test_mode ? rst_async_n : stage4_q;

endmodule
