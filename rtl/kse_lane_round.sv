// Pair-end rounding of one accumulator part:
// sat16(floor(value / 2^shift) + value[shift - 1]), and sat16(value) for a shift of 0.

module kse_lane_round #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] value,
  input  logic [5:0]       shift,
  output logic [15:0]      result
);

  // The bit below the last place kept drops out at the bottom of the shifted word.
  logic signed [WIDTH:0]   shifted;
  logic signed [WIDTH-1:0] kept;
  logic                    round_bit;
  logic                    fits;
  logic                    at_top;

  assign shifted = $signed({value, 1'b0}) >>> shift;
  assign kept = shifted[WIDTH:1];
  assign round_bit = shifted[0];
  assign fits = (&kept[WIDTH-1:15]) || !(|kept[WIDTH-1:15]);
  assign at_top = kept[15:0] == 16'h7FFF;
  assign result = (fits && !(at_top && round_bit)) ? kept[15:0] + 16'(round_bit)
                : (kept[WIDTH-1] ? 16'h8000 : 16'h7FFF);

endmodule
