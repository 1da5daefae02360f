// One part of a weight: sat16 of W x 2^shift rounded to nearest even.
// Infinity saturates by its sign, a NaN and a zero exponent field give 0.
module kse_solver_weight (
  input  logic [31:0] value,
  input  logic [5:0]  shift,
  output logic [15:0] weight
);

  logic [7:0] exponent;
  logic [23:0] mantissa;
  logic [9:0] position;
  logic [9:0] down_full;
  logic [4:0] down;
  logic [49:0] spread;
  logic [23:0] whole;
  logic guard;
  logic sticky;
  logic [24:0] rounded;
  logic saturate;
  logic [15:0] limit;

  assign exponent = value[30:23];
  assign mantissa = {1'b1, value[22:0]};

  // value x 2^shift = mantissa x 2^position
  assign position = {2'd0, exponent} + {4'd0, shift} - 10'd150;
  assign down_full = 10'd0 - position;

  // from position -8 up the magnitude is 2^15 or more
  assign saturate = !position[9] || down_full <= 10'd8;

  // 26 places down leave only sticky bits
  assign down = down_full > 10'd26 ? 5'd26 : down_full[4:0];
  assign spread = {mantissa, 26'd0} >> down;
  assign whole = spread[49:26];
  assign guard = spread[25];
  assign sticky = spread[24:0] != 25'd0;
  assign rounded = {1'b0, whole} + {24'd0, guard && (sticky || whole[0])};

  assign limit = value[31] ? 16'h8000 : 16'h7FFF;

  always_comb begin
    if (exponent == 8'd0) begin
      weight = 16'd0;
    end else if (exponent == 8'hFF) begin
      weight = value[22:0] != 23'd0 ? 16'd0 : limit;
    end else if (saturate || rounded > 25'd32767) begin
      weight = limit;
    end else if (value[31]) begin
      weight = 16'd0 - rounded[15:0];
    end else begin
      weight = rounded[15:0];
    end
  end

endmodule
