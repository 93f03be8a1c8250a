// North register strip that samples the input pins and feeds each slice.
module cr_in_dist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          in_valid,
  input  logic [1023:0] in_data,
  input  logic [23:0]   in_sc,
  input  logic [7:0]    in_pilot,
  input  logic [7:0]    slice_in_enable,
  output logic          accepted,          // head of the out_valid delay line
  output logic [7:0]    slice_valid,
  output logic [1023:0] slice_data,
  output logic [23:0]   slice_sc,
  output logic [7:0]    slice_pilot
);

  // VALID
  // in_valid is sampled once beside its pin. Each slice gets it through its
  // own open flag, the slice's in_enable sampled at the same edge, so the
  // valid of an idle slice stays low.
  logic       valid_q;
  logic [7:0] open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      open_q <= '0;
    end else begin
      valid_q <= in_valid;
      open_q <= slice_in_enable;
    end
  end

  assign accepted = valid_q;
  assign slice_valid = open_q & {8{valid_q}};

  // GATED DATA REGISTERS
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic         strip_clk;
    logic [127:0] data_q;
    logic [2:0]   sc_q;
    logic         pilot_q;

    cr_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (slice_in_enable[s]),
      .test_mode (test_mode),
      .gclk      (strip_clk)
    );

    always_ff @(posedge strip_clk) begin
      data_q <= in_data[128*s +: 128];
      sc_q <= in_sc[3*s +: 3];
      pilot_q <= in_pilot[s];
    end

    assign slice_data[128*s +: 128] = data_q;
    assign slice_sc[3*s +: 3] = sc_q;
    assign slice_pilot[s] = pilot_q;
  end

endmodule
