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
  input  logic        acc_conj,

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

  // Operands
  logic [31:0] x;
  logic [31:0] operand;
  logic [31:0] held0;
  logic [31:0] held1;

  always_ff @(posedge gclk) begin
    if (x_load) begin
      x <= x_load_data;
    end else if (x_shift) begin
      x <= x_shift_in;
    end
  end

  always_ff @(posedge gclk) begin
    if (!use_held) begin
      operand <= weight;
    end else if (held_select) begin
      operand <= held1;
    end else begin
      operand <= held0;
    end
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

  // Partial products: the sample is split into a signed high and an unsigned
  // low byte so that the multiply spans two stages
  logic signed [23:0] high_rr;
  logic signed [23:0] high_ii;
  logic signed [23:0] high_ri;
  logic signed [23:0] high_ir;
  logic signed [23:0] low_rr;
  logic signed [23:0] low_ii;
  logic signed [23:0] low_ri;
  logic signed [23:0] low_ir;

  always_ff @(posedge gclk) begin
    high_rr <= $signed(operand[15:0]) * $signed(x[15:8]);
    high_ii <= $signed(operand[31:16]) * $signed(x[31:24]);
    high_ri <= $signed(operand[15:0]) * $signed(x[31:24]);
    high_ir <= $signed(operand[31:16]) * $signed(x[15:8]);
    low_rr <= $signed(operand[15:0]) * $signed({1'b0, x[7:0]});
    low_ii <= $signed(operand[31:16]) * $signed({1'b0, x[23:16]});
    low_ri <= $signed(operand[15:0]) * $signed({1'b0, x[23:16]});
    low_ir <= $signed(operand[31:16]) * $signed({1'b0, x[7:0]});
  end

  // Controls of stages 7 and 8, kept in the lane so that their fan-out stays local
  logic       acc_enable_7;
  logic       acc_select_7;
  logic       acc_replace_7;
  logic       acc_conj_7;
  logic [5:0] round_shift_7;
  logic       round_enable_8;
  logic       round_select_8;
  logic [5:0] round_shift_8;

  always_ff @(posedge gclk) begin
    acc_enable_7 <= acc_enable;
    acc_select_7 <= acc_select;
    acc_replace_7 <= acc_replace;
    acc_conj_7 <= acc_conj;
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
  logic signed [47:0] product_rr;
  logic signed [47:0] product_ii;
  logic signed [47:0] product_ri;
  logic signed [47:0] product_ir;
  logic signed [47:0] sum_re;
  logic signed [47:0] sum_im;

  assign product_rr = (48'(high_rr) <<< 8) + 48'(low_rr);
  assign product_ii = (48'(high_ii) <<< 8) + 48'(low_ii);
  assign product_ri = (48'(high_ri) <<< 8) + 48'(low_ri);
  assign product_ir = (48'(high_ir) <<< 8) + 48'(low_ir);

  // A pair starts from half of the last place kept by its shift, so that the
  // pair-end rounding is a plain shift: floor((acc + 2^(k - 1)) / 2^k) is
  // floor(acc / 2^k) + acc[k - 1]. Calibration products start from zero.
  assign half = (acc_conj_7 || round_shift_7 == 6'd0) ? 48'sd0 : 48'sd1 <<< (round_shift_7 - 6'd1);
  assign base_re = acc_replace_7 ? half : acc_re[acc_select_7];
  assign base_im = acc_replace_7 ? half : acc_im[acc_select_7];

  always_comb begin
    if (acc_conj_7) begin
      sum_re = base_re + product_rr + product_ii;
      sum_im = base_im + product_ri - product_ir;
    end else begin
      sum_re = base_re + product_rr - product_ii;
      sum_im = base_im + product_ri + product_ir;
    end
  end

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
