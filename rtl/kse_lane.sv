// One complex MAC lane at one readout point of a group.
// The lane multiplies its source sample by the broadcast weight (synthesis) or
// by the conjugate of a held row (calibration) in one stage and adds the
// product into an accumulator in the next. Synthesis alternates between the
// two targets of a pair, so the two accumulators swap places at every
// synthesis item: the newest sum is always in the first, which the pair-end
// rounding reads, and the other target's sum waits in the second. Calibration
// keeps its two held rows in the second and its products in the first. The
// datapath stops with the engine through the lane's clock gate, while the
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

  // operand, stage 5, with its select registered here from stage 4
  input  logic [31:0] weight,
  input  logic        use_held,
  input  logic        held_select,

  // held rows, registered here from stage 5
  input  logic        held_load0,
  input  logic        held_load1,

  // accumulate, registered here from stage 6
  input  logic        acc_enable,
  input  logic        acc_replace,
  input  logic        acc_swap,

  // rounding, registered here from stage 7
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

  localparam int WIDTH = 48;

  logic gclk;

  kse_clock_gate u_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // Controls, kept in the lane so that their fan-out stays local
  logic       use_held_5;
  logic       held_select_5;
  logic       held_load0_6;
  logic       held_load1_6;
  logic       acc_enable_7;
  logic       acc_replace_7;
  logic       acc_swap_7;
  logic       round_enable_8;
  logic       round_select_8;
  logic [5:0] round_shift_8;

  always_ff @(posedge gclk) begin
    use_held_5 <= use_held;
    held_select_5 <= held_select;
    held_load0_6 <= held_load0;
    held_load1_6 <= held_load1;
    acc_enable_7 <= acc_enable;
    acc_replace_7 <= acc_replace;
    acc_swap_7 <= acc_swap;
    round_enable_8 <= round_enable;
    round_select_8 <= round_select;
    round_shift_8 <= round_shift;
  end

  // Sample
  logic [31:0] x;
  logic [31:0] x_next;

  assign x_next = x_load ? x_load_data : x_shift ? x_shift_in : x;

  always_ff @(posedge gclk) begin
    x <= x_next;
  end

  assign x_out = x;

  // Accumulators: the newest sum, and the other target's sum or the held rows
  logic signed [WIDTH-1:0] newest_re;
  logic signed [WIDTH-1:0] newest_im;
  logic signed [WIDTH-1:0] other_re;
  logic signed [WIDTH-1:0] other_im;
  logic [31:0]             held0;
  logic [31:0]             held1;

  assign held0 = other_re[31:0];
  assign held1 = other_im[31:0];

  // Operand, conjugated for calibration
  logic [31:0]        selected;
  logic signed [15:0] operand_real;
  logic signed [16:0] operand_imag;

  assign selected = !use_held_5 ? weight : held_select_5 ? held1 : held0;

  always_ff @(posedge gclk) begin
    operand_real <= selected[15:0];
    operand_imag <= use_held_5 ? -17'(signed'(selected[31:16])) : 17'(signed'(selected[31:16]));
  end

  // Complex product. Each part of a product of a sample with a weight or a
  // conjugated row lies within 2^31, so 33 bits hold it.
  logic signed [15:0] x_real;
  logic signed [15:0] x_imag;
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;

  assign x_real = x[15:0];
  assign x_imag = x[31:16];

  always_ff @(posedge gclk) begin
    product_real <= 33'(operand_real * x_real - operand_imag * x_imag);
    product_imag <= 33'(operand_real * x_imag + operand_imag * x_real);
  end

  // Accumulate
  logic signed [WIDTH-1:0] base_re;
  logic signed [WIDTH-1:0] base_im;

  assign base_re = acc_replace_7 ? '0 : other_re;
  assign base_im = acc_replace_7 ? '0 : other_im;

  always_ff @(posedge gclk) begin
    if (acc_enable_7) begin
      newest_re <= base_re + WIDTH'(product_real);
      newest_im <= base_im + WIDTH'(product_imag);
    end
    if (acc_enable_7 && acc_swap_7) begin
      other_re <= newest_re;
      other_im <= newest_im;
    end
    // A row pair's first held row may arrive with the swap of a synthesis
    // item that is already complete in the first accumulator.
    if (held_load0_6) begin
      other_re[31:0] <= x;
    end
    if (held_load1_6) begin
      other_im[31:0] <= x;
    end
  end

  assign product_re = newest_re[32:0];
  assign product_im = newest_im[32:0];

  // Pair-end rounding
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;

  kse_lane_round #(.WIDTH(WIDTH)) u_round_re (
    .value  (newest_re),
    .shift  (round_shift_8),
    .result (rounded_re)
  );

  kse_lane_round #(.WIDTH(WIDTH)) u_round_im (
    .value  (newest_im),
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
