// South register strip with the out_valid delay line and the clamp for stopped slices.
module cr_out_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          accepted,
  input  logic [7:0]    slice_clock_on,
  input  logic [1023:0] slice_data,
  input  logic [23:0]   slice_sc,
  input  logic [7:0]    slice_pilot,
  output logic          out_valid,
  output logic [1023:0] out_data,
  output logic [23:0]   out_sc,
  output logic [7:0]    out_pilot
);

  // Together with the north strip register this gives the 62 cycles from
  // the sampling edge of in_valid to the edge that samples out_valid.
  localparam int LINE_LENGTH = 61;

  // OUT_VALID DELAY LINE
  logic [LINE_LENGTH-1:0] line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_q <= '0;
    end else begin
      line_q <= {line_q[LINE_LENGTH-2:0], accepted};
    end
  end

  assign out_valid = line_q[LINE_LENGTH-1];

  // IDLE FLAGS
  // The slice output register took the last edge only if clock_on was high
  // in the cycle before it. idle_q is that clock_on inverted, so it marks
  // exactly the cycles in which the slice pins hold a frozen value. The lanes
  // are also cleared during reset, when the slices of the eastern columns
  // are still a few cycles from their own reset.
  logic [7:0] idle_q;
  logic [7:0] pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '1;
    end else begin
      idle_q <= ~slice_clock_on;
    end
  end

  assign pass = ~idle_q & {8{rst_n}};

  // OUTPUT REGISTERS
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [127:0] data_q;
    logic [2:0]   sc_q;
    logic         pilot_q;

    always_ff @(posedge clk) begin
      data_q <= slice_data[128*s +: 128] & {128{pass[s]}};
      sc_q <= slice_sc[3*s +: 3] & {3{pass[s]}};
      pilot_q <= slice_pilot[s] & pass[s];
    end

    assign out_data[128*s +: 128] = data_q;
    assign out_sc[3*s +: 3] = sc_q;
    assign out_pilot[s] = pilot_q;
  end

endmodule
