// Sine and cosine of a 10-bit phase index from the quarter-wave table.
module cr_sincos (
  input  logic [9:0]        index,
  output logic signed [8:0] cosine,
  output logic signed [8:0] sine
);

  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [7:0] rising;                     // T[r]
  logic [7:0] falling;                    // T[256 - r]

  assign quadrant = index[9:8];
  assign offset = index[7:0];

  cr_sine_table u_rising (
    .index ({1'b0, offset}),
    .value (rising)
  );

  cr_sine_table u_falling (
    .index (9'd256 - {1'b0, offset}),
    .value (falling)
  );

  // QUADRANT FOLD
  logic signed [8:0] sine_magnitude;
  logic signed [8:0] cosine_magnitude;
  logic              sine_negative;
  logic              cosine_negative;

  assign sine_magnitude = quadrant[0] ? {1'b0, falling} : {1'b0, rising};
  assign cosine_magnitude = quadrant[0] ? {1'b0, rising} : {1'b0, falling};
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  assign sine = sine_negative ? -sine_magnitude : sine_magnitude;
  assign cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;

endmodule
