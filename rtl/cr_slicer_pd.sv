// Slicer, phase detector, loop filter, correction table and context write-back.
module cr_slicer_pd #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [7:0]            enable_rise,
  // write-back path
  input  logic                  stage2_loop,
  input  logic                  stage2_reload,
  input  logic [183:24]         stage2_word,
  input  logic                  stage3_loop,
  input  logic [2:0]            stage3_sc,
  input  logic [23:0]           stage3_phase_advanced,
  input  logic                  stage4_loop,
  input  logic [2:0]            stage4_sc,
  output logic [183:0]          stage5_word,
  output logic                  stage5_lock_loss,
  // error path
  input  logic                  stage5_loop,
  input  logic                  stage6_loop,
  input  logic                  stage7_loop,
  input  logic [2:0]            stage7_sc,
  input  logic [32*LANES-1:0]   stage7_symbols,
  input  logic [1:0]            stage9_slip
);

  // STAGE 3 CONTEXT
  // The metric decay needs only the stored metric, so it is taken here and
  // the write-back at stage 4 is left with a single add.
  logic [19:0]     metric_decayed;
  logic [183:24]   stage3_word;
  logic            stage3_reload;

  assign metric_decayed = stage2_word[115:96] - (stage2_word[115:96] >> 4);

  always_ff @(posedge clk) begin
    if (stage2_loop) begin
      stage3_word <= {stage2_word[183:116], metric_decayed, stage2_word[95:24]};
      stage3_reload <= stage2_reload;
    end
  end

  // STAGE 4 CONTEXT
  logic [183:0] stage4_word;

  always_ff @(posedge clk) begin
    if (stage3_loop) begin
      stage4_word <= {stage3_word, stage3_phase_advanced};
    end
  end

  // FILTER OUTPUT
  logic        stage11_loop;
  logic [2:0]  stage11_sc;
  logic [1:0]  stage11_slip;
  logic [23:0] stage11_prop;
  logic [31:0] stage11_integ;
  logic [14:0] stage11_power;
  logic        stage12_loop;
  logic [2:0]  stage12_sc;
  logic [23:0] stage12_prop;
  logic [31:0] stage12_integ;
  logic [14:0] stage12_power;
  logic [1:0]  stage12_slip;

  // CORRECTION SELECT
  // Whether the write-back takes the filter register, its table entry or
  // nothing is decided from stage 3 a cycle ahead, so that stage 4 only
  // steers data. A correction that reaches stage 12 in the cycle of its
  // write-back is taken from the filter register and never enters the table.
  logic [7:0]       pending_q;
  logic [7:0][23:0] table_prop_q;
  logic [7:0][31:0] table_integ_q;
  logic [7:0][14:0] table_power_q;
  logic [7:0][1:0]  table_slip_q;
  logic             bypass_next;
  logic             taken_next;
  logic             pending_next;
  logic             stage4_from_filter;
  logic             stage4_from_table;
  logic [23:0]      prop;
  logic [31:0]      integ;
  logic [14:0]      power;
  logic [1:0]       slip;

  assign bypass_next = stage11_loop && stage11_sc == stage3_sc;
  assign taken_next = stage4_loop && stage4_sc == stage3_sc;
  assign pending_next = !enable_rise[stage3_sc] && !taken_next
                        && (pending_q[stage3_sc] || (stage12_loop && stage12_sc == stage3_sc));

  always_ff @(posedge clk) begin
    if (stage3_loop) begin
      stage4_from_filter <= bypass_next && !stage3_reload;
      stage4_from_table <= pending_next && !bypass_next && !stage3_reload;
    end
  end

  always_comb begin
    if (stage4_from_filter) begin
      prop = stage12_prop;
      integ = stage12_integ;
      power = stage12_power;
      slip = stage12_slip;
    end else if (stage4_from_table) begin
      prop = table_prop_q[stage4_sc];
      integ = table_integ_q[stage4_sc];
      power = table_power_q[stage4_sc];
      slip = table_slip_q[stage4_sc];
    end else begin
      prop = '0;
      integ = '0;
      power = '0;
      slip = '0;
    end
  end

  // WRITE-BACK WORD
  logic [23:0] phase_next;
  logic [31:0] freq_next;
  logic [20:0] metric_sum;
  logic [19:0] metric_next;
  logic        locked;
  logic        locked_next;
  logic [31:0] power_sum_next;
  logic [15:0] slips_next;

  assign phase_next = stage4_word[23:0] + prop + {slip, 22'd0};
  assign freq_next = stage4_word[63:32] + integ;
  assign metric_sum = {1'b0, stage4_word[115:96]} + 21'(power);
  assign metric_next = metric_sum[20] ? 20'hFFFFF : metric_sum[19:0];
  assign locked = stage4_word[116];
  assign power_sum_next = stage4_word[159:128] + 32'(power);
  assign slips_next = stage4_word[175:160] + 16'(slip != 2'd0);

  always_comb begin
    if (locked) begin
      locked_next = metric_next[19:8] <= stage4_word[95:84];
    end else begin
      locked_next = metric_next[19:8] < stage4_word[83:72];
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_loop) begin
      stage5_word <= {stage4_word[183:176], slips_next, power_sum_next, stage4_word[127:117],
                      locked_next, metric_next, stage4_word[95:64], freq_next, stage4_word[31:24],
                      phase_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_lock_loss <= 1'b0;
    end else begin
      stage5_lock_loss <= stage4_loop && locked && !locked_next;
    end
  end

  // GAIN PIPELINE
  // The filter of a block uses the gains of the state that the block read.
  logic [7:0] stage6_gains;
  logic [7:0] stage7_gains;

  always_ff @(posedge clk) begin
    if (stage5_loop) begin
      stage6_gains <= stage5_word[71:64];
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_loop) begin
      stage7_gains <= stage6_gains;
    end
  end

  // STAGE 8 DECISIONS, ERROR TERMS AND SQUARES
  logic       stage8_loop;
  logic [2:0] stage8_sc;
  logic [7:0] stage8_gains;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage8_loop <= 1'b0;
    end else begin
      stage8_loop <= stage7_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage7_loop) begin
      stage8_sc <= stage7_sc;
      stage8_gains <= stage7_gains;
    end
  end

  logic                   stage9_loop;
  logic [14*LANES-1:0]    lane_err;       // stage 9, sign-extended
  logic [15*LANES-1:0]    lane_power;     // stage 9

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [21:0] stage8_terms;            // {Y, X}
    logic [23:0] stage8_squares;          // {Y, X}

    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
      logic signed [7:0]  in_phase;
      logic signed [7:0]  quadrature;
      logic signed [2:0]  in_phase_decision;
      logic signed [2:0]  quadrature_decision;
      logic signed [10:0] term;
      logic signed [5:0]  in_phase_error;
      logic signed [5:0]  quadrature_error;
      logic        [11:0] square;

      assign in_phase = stage7_symbols[32*lane+16*polarization +: 8];
      assign quadrature = stage7_symbols[32*lane+16*polarization+8 +: 8];
      assign in_phase_decision = decision(in_phase);
      assign quadrature_decision = decision(quadrature);
      assign term = quadrature * in_phase_decision - in_phase * quadrature_decision;

      // For every 8-bit v, v - 32*d(v) is v[5:0] - 32, so the error is
      // formed without the subtraction.
      assign in_phase_error = {~in_phase[5], in_phase[4:0]};
      assign quadrature_error = {~quadrature[5], quadrature[4:0]};
      assign square = 12'(in_phase_error * in_phase_error) + 12'(quadrature_error * quadrature_error);

      always_ff @(posedge clk) begin
        if (stage7_loop) begin
          stage8_terms[11*polarization +: 11] <= term;
          stage8_squares[12*polarization +: 12] <= square;
        end
      end
    end

    // STAGE 9 PARTIAL SUMS
    logic [11:0] stage9_err;
    logic [12:0] stage9_power;

    always_ff @(posedge clk) begin
      if (stage8_loop) begin
        stage9_err <= {stage8_terms[10], stage8_terms[10:0]} + {stage8_terms[21], stage8_terms[21:11]};
        stage9_power <= 13'(stage8_squares[11:0]) + 13'(stage8_squares[23:12]);
      end
    end

    assign lane_err[14*lane +: 14] = {{2{stage9_err[11]}}, stage9_err};
    assign lane_power[15*lane +: 15] = 15'(stage9_power);
  end

  logic [2:0] stage9_sc;
  logic [7:0] stage9_gains;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage9_loop <= 1'b0;
    end else begin
      stage9_loop <= stage8_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage8_loop) begin
      stage9_sc <= stage8_sc;
      stage9_gains <= stage8_gains;
    end
  end

  // STAGE 10 ERROR AND POWER
  logic        stage10_loop;
  logic [2:0]  stage10_sc;
  logic [7:0]  stage10_gains;
  logic [1:0]  stage10_slip;
  logic [13:0] stage10_err;
  logic [14:0] stage10_power;
  logic [13:0] err_sum;
  logic [14:0] power_sum;

  always_comb begin
    err_sum = '0;
    power_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      err_sum = err_sum + lane_err[14*lane +: 14];
      power_sum = power_sum + lane_power[15*lane +: 15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage10_loop <= 1'b0;
    end else begin
      stage10_loop <= stage9_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage9_loop) begin
      stage10_sc <= stage9_sc;
      stage10_gains <= stage9_gains;
      stage10_slip <= stage9_slip;
      stage10_err <= err_sum;
      stage10_power <= power_sum;
    end
  end

  // STAGE 11 PROPORTIONAL AND INTEGRAL TERMS
  logic [23:0] err_wide;
  logic [31:0] err_wider;

  assign err_wide = {{10{stage10_err[13]}}, stage10_err};
  assign err_wider = {{18{stage10_err[13]}}, stage10_err};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage11_loop <= 1'b0;
    end else begin
      stage11_loop <= stage10_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage10_loop) begin
      stage11_sc <= stage10_sc;
      stage11_slip <= stage10_slip;
      stage11_prop <= err_wide << stage10_gains[3:0];
      stage11_integ <= err_wider << stage10_gains[7:4];
      stage11_power <= stage10_power;
    end
  end

  // STAGE 12 FILTER OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage12_loop <= 1'b0;
    end else begin
      stage12_loop <= stage11_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage11_loop) begin
      stage12_sc <= stage11_sc;
      stage12_slip <= stage11_slip;
      stage12_prop <= stage11_prop;
      stage12_integ <= stage11_integ;
      stage12_power <= stage11_power;
    end
  end

  // CORRECTION TABLE
  // The write-back takes and clears its own entry. A filter output that the
  // write-back did not take in the same cycle is kept for the next block.
  always_ff @(posedge clk) begin
    for (int sc = 0; sc < 8; sc++) begin
      if (!rst_n || enable_rise[sc]) begin
        pending_q[sc] <= 1'b0;
      end else if (stage4_loop && stage4_sc == 3'(sc)) begin
        pending_q[sc] <= 1'b0;
      end else if (stage12_loop && stage12_sc == 3'(sc)) begin
        pending_q[sc] <= 1'b1;
      end
    end
  end

  // At full rate every correction is taken from the filter register, so the
  // table's clock runs only in cycles that write an entry.
  logic table_write;
  logic table_clk;

  assign table_write = stage12_loop && !(stage4_loop && stage4_sc == stage12_sc);

  cr_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_write),
    .test_mode (test_mode),
    .gclk      (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int sc = 0; sc < 8; sc++) begin
      if (table_write && stage12_sc == 3'(sc)) begin
        table_prop_q[sc] <= stage12_prop;
        table_integ_q[sc] <= stage12_integ;
        table_power_q[sc] <= stage12_power;
        table_slip_q[sc] <= stage12_slip;
      end
    end
  end

  // SLICER
  function automatic logic signed [2:0] decision(input logic signed [7:0] value);
    if (value >= 8'sd64) begin
      return 3'sd3;
    end else if (value >= 8'sd0) begin
      return 3'sd1;
    end else if (value >= -8'sd64) begin
      return -3'sd1;
    end else begin
      return -3'sd3;
    end
  endfunction

endmodule
