// Pair-end rounding and its mutant on the same accumulator value

module lane_round_miter (
  input  logic        clk,
  output logic        inputs_legal,
  output logic        goal,
  output logic [31:0] lemmas
);

  localparam int WIDTH = 48;

  // Sum of 48 products whose parts are below 2^31 in magnitude
  localparam logic signed [WIDTH-1:0] BOUND = 48'sd3 <<< 35;

  logic [WIDTH-1:0] value;
  logic [5:0]       shift;
  logic [15:0]      result_original;
  logic [15:0]      result_mutant;

  kse_lane_round #(.WIDTH(WIDTH)) original (.value(value), .shift(shift), .result(result_original));
  kse_lane_round_mutant #(.WIDTH(WIDTH)) mutant (.value(value), .shift(shift), .result(result_mutant));

  assign inputs_legal = $signed(value) > -BOUND && $signed(value) < BOUND;
  assign goal = result_original == result_mutant;
  assign lemmas = '1;

endmodule
