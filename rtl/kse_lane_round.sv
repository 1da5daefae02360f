// Pair-end rounding of one accumulator part: sat16(value / 2^shift), rounded down.
// The accumulator already holds the half of the last place kept.

module kse_lane_round (
  input  logic [47:0] value,
  input  logic [5:0]  shift,
  output logic [15:0] result
);

  logic signed [47:0] shifted;
  logic               fits;

  assign shifted = $signed(value) >>> shift;
  assign fits = (&shifted[47:15]) || !(|shifted[47:15]);
  assign result = fits ? shifted[15:0] : (shifted[47] ? 16'h8000 : 16'h7FFF);

endmodule
