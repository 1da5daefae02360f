// FP32 adder, three stages from the operands to the registered sum, or four
// with the operands registered first. The first stage orders, aligns and adds
// the significands exactly, the second counts the leading zeros and
// normalizes, the third rounds to 24 bits (nearest even) with guard and sticky
// bits and packs. Operands with a zero exponent field count as zeros, and a
// result below 2^-126 after rounding becomes a zero of its sign.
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

  // operands
  logic [31:0] a_in;
  logic [31:0] b_in;

  if (STAGES == 4) begin : g_input
    always_ff @(posedge clk) begin
      a_in <= a;
      b_in <= b;
    end
  end else begin : g_input_through
    assign a_in = a;
    assign b_in = b;
  end

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;

  assign a_zero = a_in[30:23] == 8'd0;
  assign b_zero = b_in[30:23] == 8'd0;
  assign a_special = a_in[30:23] == 8'hFF;
  assign b_special = b_in[30:23] == 8'hFF;
  assign a_nan = a_special && a_in[22:0] != 23'd0;
  assign b_nan = b_special && b_in[22:0] != 23'd0;

  // larger magnitude first
  logic swap;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic larger_zero;
  logic smaller_zero;
  logic [23:0] larger_mantissa;
  logic [23:0] smaller_mantissa;
  logic [7:0] distance;

  assign swap = b_in[30:0] > a_in[30:0];
  assign larger = swap ? b_in : a_in;
  assign smaller = swap ? a_in : b_in;
  assign larger_zero = swap ? b_zero : a_zero;
  assign smaller_zero = swap ? a_zero : b_zero;
  assign larger_mantissa = larger_zero ? 24'd0 : {1'b1, larger[22:0]};
  assign smaller_mantissa = smaller_zero ? 24'd0 : {1'b1, smaller[22:0]};
  assign distance = larger[30:23] - (smaller_zero ? larger[30:23] : smaller[30:23]);

  // alignment with guard, round and sticky, then the exact sum or difference
  logic [49:0] shifted;
  logic [26:0] aligned;
  logic [27:0] total;

  assign shifted = {smaller_mantissa, 26'd0} >> (distance > 8'd26 ? 8'd27 : distance);
  assign aligned = {shifted[49:24], shifted[23:0] != 24'd0};
  assign total = larger[31] ^ smaller[31] ? {1'b0, larger_mantissa, 3'd0} - {1'b0, aligned}
                                           : {1'b0, larger_mantissa, 3'd0} + {1'b0, aligned};

  // stage 1: exact sum
  logic [27:0] total_1;
  logic [7:0] exponent_1;
  logic sign_1;
  logic zero_sign_1;
  logic both_zero_1;
  logic special_1;
  logic special_nan_1;

  always_ff @(posedge clk) begin
    total_1 <= total;
    exponent_1 <= larger[30:23];
    sign_1 <= larger[31];
    zero_sign_1 <= a_in[31] & b_in[31];
    both_zero_1 <= larger_zero;
    special_1 <= a_special || b_special;
    special_nan_1 <= a_nan || b_nan || (a_special && b_special && (a_in[31] ^ b_in[31]));
  end

  // leading zeros, normalization to 24 bits with guard and sticky
  logic [4:0] leading;
  logic [26:0] normalized;
  logic [9:0] exponent_normalized;

  always_comb begin
    leading = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (total_1[bit_index]) begin
        leading = 5'(26 - bit_index);
      end
    end
    if (total_1[27]) begin
      normalized = {total_1[27:2], total_1[1] | total_1[0]};
      exponent_normalized = {2'd0, exponent_1} + 10'd1;
    end else begin
      normalized = total_1[26:0] << leading;
      exponent_normalized = {2'd0, exponent_1} - {5'd0, leading};
    end
  end

  // stage 2: normalized sum
  logic [23:0] kept_2;
  logic guard_2;
  logic sticky_2;
  logic [9:0] exponent_2;
  logic sign_2;
  logic zero_sign_2;
  logic both_zero_2;
  logic total_zero_2;
  logic special_2;
  logic special_nan_2;

  always_ff @(posedge clk) begin
    kept_2 <= normalized[26:3];
    guard_2 <= normalized[2];
    sticky_2 <= normalized[1] | normalized[0];
    exponent_2 <= exponent_normalized;
    sign_2 <= sign_1;
    zero_sign_2 <= zero_sign_1;
    both_zero_2 <= both_zero_1;
    total_zero_2 <= total_1 == 28'd0;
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
      sum <= special_nan_2 ? QUIET_NAN : {sign_2, 8'hFF, 23'd0};
    end else if (both_zero_2) begin
      sum <= {zero_sign_2, 31'd0};
    end else if (total_zero_2) begin
      sum <= 32'd0;
    end else if (exponent_rounded[9] || exponent_rounded == 10'd0) begin
      sum <= {sign_2, 31'd0};
    end else if (exponent_rounded >= 10'd255) begin
      sum <= {sign_2, 8'hFF, 23'd0};
    end else begin
      sum <= {sign_2, exponent_rounded[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

endmodule
