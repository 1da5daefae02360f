// Reciprocal square root of the solver's pivots, one FP32 input a cycle, eight
// cycles from d to r. The parity of the exponent and the top six fraction bits
// pick one of 128 quadratic segments from kse_rsqrt_pkg, which we evaluate in
// Horner form as c0 - t (c1 - c2 t') with t' the top 12 bits of t, while the
// exponent is halved on the side. The unit checks nothing: the sign is ignored
// and exponent fields 0 and 255 are read like any other.
module kse_rsqrt
  import kse_rsqrt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] d,
  output logic        out_valid,
  output logic [31:0] r
);

  localparam int LATENCY = 8;

  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // input register
  logic [30:0] d_1;

  always_ff @(posedge clk) begin
    d_1 <= d[30:0];
  end

  // segment, c2 and result exponent
  logic [7:0] field_1;
  logic [6:0] index_1;
  logic [7:0] half_1;

  assign field_1 = d_1[30:23];
  assign index_1 = {~field_1[0], d_1[22:17]};
  assign half_1 = {1'b0, field_1[7:1]} + {7'd0, field_1[0]};

  logic [6:0] index_2;
  logic [16:0] t_2;
  logic [C2_WIDTH-1:0] c2_2;
  logic [7:0] exponent_2;

  always_ff @(posedge clk) begin
    index_2 <= index_1;
    t_2 <= d_1[16:0];
    c2_2 <= C2[index_1];
    exponent_2 <= 8'd190 - half_1;
  end

  // c2 t', truncated to the slope's last bit
  logic [C2_WIDTH+11:0] curve_2;

  assign curve_2 = c2_2 * t_2[16:5];

  logic [C2_WIDTH:0] curve_3;
  logic [6:0] index_3;
  logic [16:0] t_3;
  logic [7:0] exponent_3;

  always_ff @(posedge clk) begin
    curve_3 <= curve_2[C2_WIDTH+11:11];
    index_3 <= index_2;
    t_3 <= t_2;
    exponent_3 <= exponent_2;
  end

  // slope c1 - c2 t'
  logic [C1_WIDTH-1:0] slope_4;
  logic [6:0] index_4;
  logic [16:0] t_4;
  logic [7:0] exponent_4;

  always_ff @(posedge clk) begin
    slope_4 <= C1[index_3] - C1_WIDTH'(curve_3);
    index_4 <= index_3;
    t_4 <= t_3;
    exponent_4 <= exponent_3;
  end

  // slope t, as two partial products; the low nine bits of the lower one never
  // carry into the part that is kept, so they are not stored
  logic [C1_WIDTH+8:0] fall_low_4;

  assign fall_low_4 = slope_4 * t_4[8:0];

  logic [C1_WIDTH-1:0] fall_low_5;
  logic [C1_WIDTH+7:0] fall_high_5;
  logic [6:0] index_5;
  logic [7:0] exponent_5;

  always_ff @(posedge clk) begin
    fall_low_5 <= fall_low_4[C1_WIDTH+8:9];
    fall_high_5 <= slope_4 * t_4[16:9];
    index_5 <= index_4;
    exponent_5 <= exponent_4;
  end

  logic [C1_WIDTH+7:0] fall_5;

  assign fall_5 = fall_high_5 + {8'd0, fall_low_5};

  logic [C1_WIDTH-1:0] fall_6;
  logic [6:0] index_6;
  logic [7:0] exponent_6;

  always_ff @(posedge clk) begin
    fall_6 <= fall_5[C1_WIDTH+7:8];
    index_6 <= index_5;
    exponent_6 <= exponent_5;
  end

  // value c0 - slope t, kept down to the bit below the result
  logic [C0_WIDTH-1:0] value_6;

  assign value_6 = C0[index_6] - C0_WIDTH'(fall_6);

  logic [C0_WIDTH-4:0] value_7;
  logic [7:0] exponent_7;

  always_ff @(posedge clk) begin
    value_7 <= value_6[C0_WIDTH-1:3];
    exponent_7 <= exponent_6;
  end

  // pack; a value of 1.0 or more (only x = 1) gives exactly 1.0
  logic one_7;

  assign one_7 = value_7[C0_WIDTH-4];

  always_ff @(posedge clk) begin
    r <= {1'b0, exponent_7 + {7'd0, one_7}, value_7[22:0] & {23{~one_7}}};
  end

  // Every result leaves exactly LATENCY = 8 cycles after its input. The check runs from the
  // output back, because the clock is gated: a reset between two gated edges clears results in
  // flight, which only ever removes a result and never makes one.
  latency_fixed: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid |-> $past(in_valid, LATENCY));

  // leading one at 2^-1, or exactly 1.0
  value_normalized: assert property (@(posedge clk) disable iff (!rst_n) valid[6] |-> value_7[C0_WIDTH-4] || value_7[C0_WIDTH-5]);

endmodule
