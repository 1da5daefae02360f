// FP32 multiplier, three stages from the operands to the registered product.
// The 24 x 24 significand product is built from two 24 x 12 partial products
// in the first stage and summed and normalized in the second; the third
// rounds to nearest even and flushes results below 2^-126 to zero.
module kse_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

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

  // stage 1: partial products
  logic [35:0] high_1;
  logic [35:0] low_1;
  logic [9:0] exponent_1;
  logic sign_1;
  logic zero_1;
  logic special_1;
  logic special_nan_1;

  always_ff @(posedge clk) begin
    high_1 <= a_mantissa * b_mantissa[23:12];
    low_1 <= a_mantissa * b_mantissa[11:0];
    exponent_1 <= {2'd0, a[30:23]} + {2'd0, b[30:23]} - 10'd127;
    sign_1 <= a[31] ^ b[31];
    zero_1 <= a_zero || b_zero;
    special_1 <= a_special || b_special;
    special_nan_1 <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
  end

  // full product and normalization by one place
  logic [47:0] full;

  assign full = {high_1, 12'd0} + {12'd0, low_1};

  // stage 2: significand with guard and sticky
  logic [23:0] kept_2;
  logic guard_2;
  logic sticky_2;
  logic [9:0] exponent_2;
  logic sign_2;
  logic zero_2;
  logic special_2;
  logic special_nan_2;

  always_ff @(posedge clk) begin
    if (full[47]) begin
      kept_2 <= full[47:24];
      guard_2 <= full[23];
      sticky_2 <= full[22:0] != 23'd0;
      exponent_2 <= exponent_1 + 10'd1;
    end else begin
      kept_2 <= full[46:23];
      guard_2 <= full[22];
      sticky_2 <= full[21:0] != 22'd0;
      exponent_2 <= exponent_1;
    end
    sign_2 <= sign_1;
    zero_2 <= zero_1;
    special_2 <= special_1;
    special_nan_2 <= special_nan_1;
  end

  // rounding
  logic round_up;
  logic [24:0] rounded;
  logic [9:0] exponent_rounded;

  assign round_up = guard_2 && (sticky_2 || kept_2[0]);
  assign rounded = {1'b0, kept_2} + {24'd0, round_up};
  assign exponent_rounded = rounded[24] ? exponent_2 + 10'd1 : exponent_2;

  // stage 3: packed result
  always_ff @(posedge clk) begin
    if (special_2) begin
      product <= special_nan_2 ? QUIET_NAN : {sign_2, 8'hFF, 23'd0};
    end else if (zero_2 || exponent_rounded[9] || exponent_rounded == 10'd0) begin
      product <= {sign_2, 31'd0};
    end else if (exponent_rounded >= 10'd255) begin
      product <= {sign_2, 8'hFF, 23'd0};
    end else begin
      product <= {sign_2, exponent_rounded[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
