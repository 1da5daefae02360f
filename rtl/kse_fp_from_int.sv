// Signed integer to FP32, two stages from the input to the registered result:
// magnitude and leading zeros first, then normalization and rounding to
// nearest even.
module kse_fp_from_int #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [31:0]      result
);

  localparam int SHIFT_WIDTH = $clog2(WIDTH);

  // magnitude and leading zeros
  logic [WIDTH-1:0] magnitude;
  logic [SHIFT_WIDTH-1:0] leading;

  assign magnitude = value[WIDTH-1] ? -value : value;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = SHIFT_WIDTH'(WIDTH - 1 - bit_index);
      end
    end
  end

  // stage 1
  logic [WIDTH-1:0] magnitude_1;
  logic [SHIFT_WIDTH-1:0] leading_1;
  logic sign_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= magnitude;
    leading_1 <= leading;
    sign_1 <= value[WIDTH-1];
    zero_1 <= value == '0;
  end

  // normalization, leading one in the top bit
  logic [WIDTH+22:0] normalized;
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic round_up;
  logic [24:0] rounded;
  logic [7:0] exponent;

  assign normalized = {magnitude_1 << leading_1, 23'd0};
  assign kept = normalized[WIDTH+22:WIDTH-1];
  assign guard = normalized[WIDTH-2];
  assign sticky = normalized[WIDTH-3:0] != '0;
  assign round_up = guard && (sticky || kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign exponent = 8'(126 + WIDTH) - 8'(leading_1) + {7'd0, rounded[24]};

  // stage 2
  always_ff @(posedge clk) begin
    if (zero_1) begin
      result <= 32'd0;
    end else begin
      result <= {sign_1, exponent, rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
