// Rotates both polarizations of one lane by the lane phase.
module cr_rotator (
  input  logic        clk,
  input  logic        stage4_loop,
  input  logic [31:0] stage4_symbols,
  input  logic [8:0]  stage4_cosine,
  input  logic [8:0]  stage4_sine,
  input  logic        stage5_loop,
  input  logic        stage6_valid,
  input  logic        stage6_loop,
  output logic [31:0] stage7_symbols      // zero unless a loop block
);

  // STAGE 5 INPUT REGISTER
  logic [31:0]       stage5_symbols;
  logic signed [8:0] stage5_cosine;
  logic signed [8:0] stage5_sine;

  always_ff @(posedge clk) begin
    if (stage4_loop) begin
      stage5_symbols <= stage4_symbols;
      stage5_cosine <= stage4_cosine;
      stage5_sine <= stage4_sine;
    end
  end

  logic [31:0] rotated;

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    logic signed [7:0] in_phase;
    logic signed [7:0] quadrature;

    assign in_phase = stage5_symbols[16*polarization +: 8];
    assign quadrature = stage5_symbols[16*polarization+8 +: 8];

    // STAGE 6 PRODUCTS
    logic signed [16:0] stage6_in_phase_cosine;
    logic signed [16:0] stage6_quadrature_sine;
    logic signed [16:0] stage6_quadrature_cosine;
    logic signed [16:0] stage6_in_phase_sine;

    always_ff @(posedge clk) begin
      if (stage5_loop) begin
        stage6_in_phase_cosine <= in_phase * stage5_cosine;
        stage6_quadrature_sine <= quadrature * stage5_sine;
        stage6_quadrature_cosine <= quadrature * stage5_cosine;
        stage6_in_phase_sine <= in_phase * stage5_sine;
      end
    end

    // ROUNDING AND SATURATION
    logic signed [17:0] in_phase_sum;
    logic signed [17:0] quadrature_sum;
    logic signed [17:0] in_phase_scaled;
    logic signed [17:0] quadrature_scaled;
    logic        [7:0]  in_phase_result;
    logic        [7:0]  quadrature_result;

    assign in_phase_sum = stage6_in_phase_cosine + stage6_quadrature_sine + 18'sd128;
    assign quadrature_sum = stage6_quadrature_cosine - stage6_in_phase_sine + 18'sd128;
    assign in_phase_scaled = in_phase_sum >>> 8;
    assign quadrature_scaled = quadrature_sum >>> 8;

    always_comb begin
      if (in_phase_scaled > 18'sd127) begin
        in_phase_result = 8'd127;
      end else if (in_phase_scaled < -18'sd127) begin
        in_phase_result = 8'h81;
      end else begin
        in_phase_result = in_phase_scaled[7:0];
      end
    end

    always_comb begin
      if (quadrature_scaled > 18'sd127) begin
        quadrature_result = 8'd127;
      end else if (quadrature_scaled < -18'sd127) begin
        quadrature_result = 8'h81;
      end else begin
        quadrature_result = quadrature_scaled[7:0];
      end
    end

    assign rotated[16*polarization +: 16] = {quadrature_result, in_phase_result};
  end

  // STAGE 7 ROTATED SYMBOLS
  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      stage7_symbols <= stage6_loop ? rotated : '0;
    end
  end

endmodule
