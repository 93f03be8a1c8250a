// Lane phase ramp and sine/cosine lookup for the rotators.
module cr_phase_gen #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  stage2_loop,
  input  logic [23:0]           stage2_phase,
  input  logic [23:0]           stage2_step,             // f = freq >> 8
  input  logic                  stage3_loop,
  output logic [23:0]           stage3_phase_advanced,   // phase + LANES * f
  output logic [LANES-1:0][8:0] stage4_cosine,
  output logic [LANES-1:0][8:0] stage4_sine
);

  // BLOCK ADVANCE
  always_ff @(posedge clk) begin
    if (stage2_loop) begin
      stage3_phase_advanced <= stage2_phase + 24'(LANES) * stage2_step;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // LANE PHASE
    // The half step of the table index is added here so that stage 3 only
    // keeps the 10 index bits.
    logic [23:0] rounded_phase;
    logic [9:0]  stage3_index;

    assign rounded_phase = stage2_phase + 24'(lane) * stage2_step + 24'h002000;

    always_ff @(posedge clk) begin
      if (stage2_loop) begin
        stage3_index <= 10'(rounded_phase >> 14);
      end
    end

    // SINE AND COSINE
    logic signed [8:0] cosine;
    logic signed [8:0] sine;
    logic        [8:0] stage4_lane_cosine;
    logic        [8:0] stage4_lane_sine;

    cr_sincos u_sincos (
      .index  (stage3_index),
      .cosine (cosine),
      .sine   (sine)
    );

    always_ff @(posedge clk) begin
      if (stage3_loop) begin
        stage4_lane_cosine <= cosine;
        stage4_lane_sine <= sine;
      end
    end

    assign stage4_cosine[lane] = stage4_lane_cosine;
    assign stage4_sine[lane] = stage4_lane_sine;
  end

endmodule
