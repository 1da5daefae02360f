// One complex MAC lane at one readout point of a group.
// The lane multiplies its source sample by the broadcast weight (synthesis) or
// by the conjugate of a held row (calibration) and accumulates into one of two
// 48-bit complex accumulators. At the end of a pair each accumulator is rounded
// by the target's shift into a result register on one of the two result chains.
// The datapath stops with the engine through the lane's clock gate, while the
// result chains keep draining on the free-running clock.

module kse_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        advance,

  // source sample, stage 5
  input  logic        x_load,
  input  logic        x_shift,
  input  logic [31:0] x_load_data,
  input  logic [31:0] x_shift_in,
  output logic [31:0] x_out,

  // operand select, stage 5
  input  logic [31:0] weight,
  input  logic        use_held,
  input  logic        held_select,

  // held rows, stage 6
  input  logic        held_load0,
  input  logic        held_load1,

  // accumulate, registered here in stage 6
  input  logic        acc_enable,
  input  logic        acc_select,
  input  logic        acc_replace,
  input  logic        acc_calibration,

  // rounding, registered here in stage 7 (the shift in stage 6)
  input  logic        round_enable,
  input  logic        round_select,
  input  logic [5:0]  round_shift,

  // calibration product, stage 8
  output logic [32:0] product_re,
  output logic [32:0] product_im,

  // result chains
  input  logic [1:0]  chain_shift,
  input  logic [31:0] chain_in0,
  input  logic [31:0] chain_in1,
  output logic [31:0] chain_out0,
  output logic [31:0] chain_out1
);

  logic gclk;

  kse_clock_gate u_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // Samples and held rows. The sum and difference of the sample's parts are
  // kept beside it for the multiplies of the next stage.
  logic [31:0]        x;
  logic [31:0]        x_next;
  logic signed [16:0] x_difference;
  logic signed [16:0] x_sum;
  logic [31:0]        held0;
  logic [31:0]        held1;

  assign x_next = x_load ? x_load_data : x_shift ? x_shift_in : x;

  always_ff @(posedge gclk) begin
    x <= x_next;
    x_difference <= 17'(signed'(x_next[31:16])) - 17'(signed'(x_next[15:0]));
    x_sum <= 17'(signed'(x_next[15:0])) + 17'(signed'(x_next[31:16]));
  end

  always_ff @(posedge gclk) begin
    if (held_load0) begin
      held0 <= x;
    end
    if (held_load1) begin
      held1 <= x;
    end
  end

  assign x_out = x;

  // Operand a, conjugated for calibration, with the sum of its parts for the
  // three-multiply complex product:
  //   k1 = xr (ar + ai), k2 = ar (xi - xr), k3 = ai (xr + xi),
  //   re = k1 - k3, im = k1 + k2
  logic [31:0]        selected;
  logic signed [16:0] selected_imag;
  logic signed [15:0] operand_real;
  logic signed [16:0] operand_imag;
  logic signed [16:0] operand_sum;

  assign selected = !use_held ? weight : held_select ? held1 : held0;
  assign selected_imag = use_held ? -17'(signed'(selected[31:16])) : 17'(signed'(selected[31:16]));

  always_ff @(posedge gclk) begin
    operand_real <= selected[15:0];
    operand_imag <= selected_imag;
    operand_sum <= 17'(signed'(selected[15:0])) + selected_imag;
  end

  // Partial products, split into a signed high and an unsigned low byte of one
  // factor so that each multiply spans two stages
  logic signed [15:0] x_real;
  logic signed [24:0] high1;
  logic signed [24:0] low1;
  logic signed [24:0] high2;
  logic signed [24:0] low2;
  logic signed [25:0] high3;
  logic signed [25:0] low3;

  assign x_real = x[15:0];

  always_ff @(posedge gclk) begin
    high1 <= operand_sum * $signed(x_real[15:8]);
    low1 <= operand_sum * $signed({1'b0, x_real[7:0]});
    high2 <= x_difference * $signed(operand_real[15:8]);
    low2 <= x_difference * $signed({1'b0, operand_real[7:0]});
    high3 <= x_sum * $signed(operand_imag[16:8]);
    low3 <= x_sum * $signed({1'b0, operand_imag[7:0]});
  end

  // Controls of stages 7 and 8, kept in the lane so that their fan-out stays local
  logic       acc_enable_7;
  logic       acc_select_7;
  logic       acc_replace_7;
  logic       acc_calibration_7;
  logic [5:0] round_shift_7;
  logic       round_enable_8;
  logic       round_select_8;
  logic [5:0] round_shift_8;

  always_ff @(posedge gclk) begin
    acc_enable_7 <= acc_enable;
    acc_select_7 <= acc_select;
    acc_replace_7 <= acc_replace;
    acc_calibration_7 <= acc_calibration;
    round_shift_7 <= round_shift;
    round_enable_8 <= round_enable;
    round_select_8 <= round_select;
    round_shift_8 <= round_shift_7;
  end

  // Accumulate
  logic signed [47:0] acc_re [2];
  logic signed [47:0] acc_im [2];
  logic signed [47:0] half;
  logic signed [47:0] base_re;
  logic signed [47:0] base_im;
  logic signed [47:0] product1;
  logic signed [47:0] product2;
  logic signed [47:0] product3;
  logic signed [47:0] sum_re;
  logic signed [47:0] sum_im;

  assign product1 = (48'(high1) <<< 8) + 48'(low1);
  assign product2 = (48'(high2) <<< 8) + 48'(low2);
  assign product3 = (48'(high3) <<< 8) + 48'(low3);

  // A pair starts from half of the last place kept by its shift, so that the
  // pair-end rounding is a plain shift: floor((acc + 2^(k - 1)) / 2^k) is
  // floor(acc / 2^k) + acc[k - 1]. Calibration products start from zero.
  assign half = (acc_calibration_7 || round_shift_7 == 6'd0) ? 48'sd0 : 48'sd1 <<< (round_shift_7 - 6'd1);
  assign base_re = acc_replace_7 ? half : acc_re[acc_select_7];
  assign base_im = acc_replace_7 ? half : acc_im[acc_select_7];

  assign sum_re = base_re + product1 - product3;
  assign sum_im = base_im + product1 + product2;

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 2; index++) begin
      if (acc_enable_7 && acc_select_7 == 1'(index)) begin
        acc_re[index] <= sum_re;
        acc_im[index] <= sum_im;
      end
    end
  end

  assign product_re = acc_re[0][32:0];
  assign product_im = acc_im[0][32:0];

  // Pair-end rounding
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;

  kse_lane_round u_round_re (
    .value  (acc_re[round_select_8]),
    .shift  (round_shift_8),
    .result (rounded_re)
  );

  kse_lane_round u_round_im (
    .value  (acc_im[round_select_8]),
    .shift  (round_shift_8),
    .result (rounded_im)
  );

  // Result chains
  logic [31:0] result0;
  logic [31:0] result1;
  logic        load0;
  logic        load1;

  assign load0 = advance && round_enable_8 && !round_select_8;
  assign load1 = advance && round_enable_8 && round_select_8;

  always_ff @(posedge clk) begin
    if (load0) begin
      result0 <= {rounded_im, rounded_re};
    end else if (chain_shift[0]) begin
      result0 <= chain_in0;
    end
    if (load1) begin
      result1 <= {rounded_im, rounded_re};
    end else if (chain_shift[1]) begin
      result1 <= chain_in1;
    end
  end

  assign chain_out0 = result0;
  assign chain_out1 = result1;

endmodule
