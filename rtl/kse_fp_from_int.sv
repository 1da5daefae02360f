// Signed integer to FP32, two stages from the input to the registered result:
// magnitude, leading zeros and normalization first, then rounding to nearest
// even and packing. The sticky bit comes from the trailing zeros of the input,
// which its magnitude shares, so the bits below the guard bit need no shift.
module kse_fp_from_int #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [31:0]      result
);

  localparam int SHIFT_WIDTH = $clog2(WIDTH);

  // magnitude, leading and trailing zeros
  logic [WIDTH-1:0] magnitude;
  logic [SHIFT_WIDTH-1:0] leading;
  logic [SHIFT_WIDTH-1:0] trailing;
  logic [WIDTH-1:0] normalized;

  assign magnitude = value[WIDTH-1] ? -value : value;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = SHIFT_WIDTH'(WIDTH - 1 - bit_index);
      end
    end
    trailing = SHIFT_WIDTH'(WIDTH - 1);
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        trailing = SHIFT_WIDTH'(bit_index);
      end
    end
  end

  assign normalized = magnitude << leading;

  // stage 1: leading one in the top bit, guard and sticky
  logic [23:0] kept_1;
  logic guard_1;
  logic sticky_1;
  logic [SHIFT_WIDTH-1:0] leading_1;
  logic sign_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    kept_1 <= normalized[WIDTH-1:WIDTH-24];
    guard_1 <= normalized[WIDTH-25];
    sticky_1 <= {1'b0, trailing} + {1'b0, leading} < (SHIFT_WIDTH + 1)'(WIDTH - 25);
    leading_1 <= leading;
    sign_1 <= value[WIDTH-1];
    zero_1 <= value == '0;
  end

  // rounding
  logic round_up;
  logic [24:0] rounded;
  logic [7:0] exponent;

  assign round_up = guard_1 && (sticky_1 || kept_1[0]);
  assign rounded = {1'b0, kept_1} + {24'd0, round_up};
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
