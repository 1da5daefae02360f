// FP32 multiplier, two stages from the operands to the registered product.
// The first stage forms the 24 x 24 significand product and keeps only its
// top 26 bits; whether any bit below them is set follows from the trailing
// zeros of the operands, so that part of the product is never summed. The
// second stage normalizes, rounds to nearest even and flushes results below
// 2^-126 to zero.
module kse_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic logic [4:0] trailing_zeros(input logic [22:0] fraction);
    logic [4:0] count;
    count = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (fraction[bit_index]) begin
        count = 5'(bit_index);
      end
    end
    return count;
  endfunction

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  // The low 22 bits of the product are zero exactly when the operands have
  // 22 or more trailing zeros together.
  logic [47:0] full;
  logic [5:0] zeros;

  assign full = a_mantissa * b_mantissa;
  assign zeros = {1'b0, trailing_zeros(a[22:0])} + {1'b0, trailing_zeros(b[22:0])};

  // stage 1: top of the product
  logic [25:0] top_1;
  logic low_1;
  logic [9:0] exponent_1;
  logic sign_1;
  logic zero_1;
  logic special_1;
  logic special_nan_1;

  always_ff @(posedge clk) begin
    top_1 <= full[47:22];
    low_1 <= zeros < 6'd22;
    exponent_1 <= {2'd0, a[30:23]} + {2'd0, b[30:23]} - 10'd127;
    sign_1 <= a[31] ^ b[31];
    zero_1 <= a_zero || b_zero;
    special_1 <= a_special || b_special;
    special_nan_1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
  end

  // normalization by one place and rounding
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic [9:0] exponent_normalized;
  logic round_up;
  logic [24:0] rounded;
  logic [9:0] exponent_rounded;

  always_comb begin
    if (top_1[25]) begin
      kept = top_1[25:2];
      guard = top_1[1];
      sticky = top_1[0] || low_1;
      exponent_normalized = exponent_1 + 10'd1;
    end else begin
      kept = top_1[24:1];
      guard = top_1[0];
      sticky = low_1;
      exponent_normalized = exponent_1;
    end
    round_up = guard && (sticky || kept[0]);
    rounded = {1'b0, kept} + {24'd0, round_up};
    exponent_rounded = rounded[24] ? exponent_normalized + 10'd1 : exponent_normalized;
  end

  // stage 2: packed result
  always_ff @(posedge clk) begin
    if (special_1) begin
      product <= special_nan_1 ? QUIET_NAN : {sign_1, 8'hFF, 23'd0};
    end else if (zero_1 || exponent_rounded[9] || exponent_rounded == 10'd0) begin
      product <= {sign_1, 31'd0};
    end else if (exponent_rounded >= 10'd255) begin
      product <= {sign_1, 8'hFF, 23'd0};
    end else begin
      product <= {sign_1, exponent_rounded[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
