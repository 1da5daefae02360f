// FP32 adder, four stages from the operands to the registered sum, or three
// with the ordering and the alignment in one stage. Operands with a zero
// exponent field count as zeros, the exact sum is rounded to 24 bits (nearest
// even) with guard, round and sticky bits, and a result below 2^-126 after
// rounding becomes a zero of its sign.
module kse_fp_add #(
  // 4 or 3
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;

  // larger magnitude first
  logic swap;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic larger_zero;
  logic smaller_zero;

  assign swap = b[30:0] > a[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign larger_zero = swap ? b_zero : a_zero;
  assign smaller_zero = swap ? a_zero : b_zero;

  logic [23:0] larger_mantissa;
  logic [23:0] smaller_mantissa;
  logic [7:0] distance;
  logic special_nan;

  assign larger_mantissa = larger_zero ? 24'd0 : {1'b1, larger[22:0]};
  assign smaller_mantissa = smaller_zero ? 24'd0 : {1'b1, smaller[22:0]};
  assign distance = larger[30:23] - (smaller_zero ? larger[30:23] : smaller[30:23]);
  assign special_nan = a_nan || b_nan || (a_special && b_special && (a[31] ^ b[31]));

  // stage 1: ordered operands
  logic [23:0] larger_mantissa_1;
  logic [23:0] smaller_mantissa_1;
  logic [7:0] larger_exponent_1;
  logic [7:0] distance_1;
  logic sign_1;
  logic subtract_1;
  logic zero_sign_1;
  logic special_1;
  logic special_nan_1;

  if (STAGES == 4) begin : g_ordered
    always_ff @(posedge clk) begin
      larger_mantissa_1 <= larger_mantissa;
      smaller_mantissa_1 <= smaller_mantissa;
      larger_exponent_1 <= larger[30:23];
      distance_1 <= distance;
      sign_1 <= larger[31];
      subtract_1 <= larger[31] ^ smaller[31];
      zero_sign_1 <= a[31] & b[31];
      special_1 <= a_special || b_special;
      special_nan_1 <= special_nan;
    end
  end else begin : g_ordered_through
    assign larger_mantissa_1 = larger_mantissa;
    assign smaller_mantissa_1 = smaller_mantissa;
    assign larger_exponent_1 = larger[30:23];
    assign distance_1 = distance;
    assign sign_1 = larger[31];
    assign subtract_1 = larger[31] ^ smaller[31];
    assign zero_sign_1 = a[31] & b[31];
    assign special_1 = a_special || b_special;
    assign special_nan_1 = special_nan;
  end

  // alignment with guard, round and sticky
  logic [49:0] shifted;
  logic [26:0] aligned;

  assign shifted = {smaller_mantissa_1, 26'd0} >> (distance_1 > 8'd26 ? 8'd27 : distance_1);
  assign aligned = {shifted[49:24], shifted[23:0] != 24'd0};

  // stage 2: aligned operands
  logic [26:0] larger_2;
  logic [26:0] smaller_2;
  logic [7:0] exponent_2;
  logic sign_2;
  logic subtract_2;
  logic zero_sign_2;
  logic special_2;
  logic special_nan_2;

  always_ff @(posedge clk) begin
    larger_2 <= {larger_mantissa_1, 3'd0};
    smaller_2 <= aligned;
    exponent_2 <= larger_exponent_1;
    sign_2 <= sign_1;
    subtract_2 <= subtract_1;
    zero_sign_2 <= zero_sign_1;
    special_2 <= special_1;
    special_nan_2 <= special_nan_1;
  end

  // exact sum or difference, leading zeros
  logic [27:0] total;
  logic [4:0] leading;

  assign total = subtract_2 ? {1'b0, larger_2} - {1'b0, smaller_2} : {1'b0, larger_2} + {1'b0, smaller_2};

  always_comb begin
    leading = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (total[bit_index]) begin
        leading = 5'(26 - bit_index);
      end
    end
  end

  // stage 3: unnormalized sum
  logic [27:0] total_3;
  logic [4:0] leading_3;
  logic [7:0] exponent_3;
  logic sign_3;
  logic zero_sign_3;
  logic both_zero_3;
  logic special_3;
  logic special_nan_3;

  always_ff @(posedge clk) begin
    total_3 <= total;
    leading_3 <= leading;
    exponent_3 <= exponent_2;
    sign_3 <= sign_2;
    zero_sign_3 <= zero_sign_2;
    both_zero_3 <= larger_2[26] == 1'b0;
    special_3 <= special_2;
    special_nan_3 <= special_nan_2;
  end

  // normalize to 24 bits with guard and sticky
  logic [26:0] normalized;
  logic [9:0] exponent_normalized;
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic round_up;
  logic [24:0] rounded;
  logic [9:0] exponent_rounded;

  always_comb begin
    if (total_3[27]) begin
      normalized = {total_3[27:2], total_3[1] | total_3[0]};
      exponent_normalized = {2'd0, exponent_3} + 10'd1;
    end else begin
      normalized = total_3[26:0] << leading_3;
      exponent_normalized = {2'd0, exponent_3} - {5'd0, leading_3};
    end
    kept = normalized[26:3];
    guard = normalized[2];
    sticky = normalized[1] | normalized[0];
    round_up = guard && (sticky || kept[0]);
    rounded = {1'b0, kept} + {24'd0, round_up};
    exponent_rounded = rounded[24] ? exponent_normalized + 10'd1 : exponent_normalized;
  end

  // stage 4: packed result
  always_ff @(posedge clk) begin
    if (special_3) begin
      sum <= special_nan_3 ? QUIET_NAN : {sign_3, 8'hFF, 23'd0};
    end else if (both_zero_3) begin
      sum <= {zero_sign_3, 31'd0};
    end else if (total_3 == 28'd0) begin
      sum <= 32'd0;
    end else if (exponent_rounded[9] || exponent_rounded == 10'd0) begin
      sum <= {sign_3, 31'd0};
    end else if (exponent_rounded >= 10'd255) begin
      sum <= {sign_3, 8'hFF, 23'd0};
    end else begin
      sum <= {sign_3, exponent_rounded[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
