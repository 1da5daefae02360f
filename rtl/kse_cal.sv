// Calibration updates of the normal-equation store.
// Each cycle of a calibration step brings one complex product from every lane.
// We add them exactly (lanes past point 255 count as zero), convert the real
// and imaginary sums to FP32 and add them to the store word in a
// read-modify-write. The read leaves 7 cycles before the write, an odd number,
// so with the row parity alternating every cycle a read never meets a write in
// the same bank. The first update of a fresh start writes without a read.

module kse_cal #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // stage 8 products
  input  logic        cal_valid,
  input  logic        cal_fresh,
  input  logic        cal_last,
  input  logic [7:0]  cal_point,
  input  logic [32:0] product_re [LANES],
  input  logic [32:0] product_im [LANES],
  output logic        cal_done,

  // store port
  output logic        cal_rd_valid,
  output logic [1:0]  cal_rd_bank,
  output logic [8:0]  cal_rd_row,
  output logic        cal_wr_valid,
  output logic [1:0]  cal_wr_bank,
  output logic [8:0]  cal_wr_row,
  output logic [63:0] cal_wr_data,
  input  logic [63:0] rd_data
);

  // A product lies within 2^31, so n of them sum to within n x 2^31
  localparam int HALF = LANES / 2;
  localparam int HALF_WIDTH = 32 + $clog2(HALF + 1);
  localparam int SUM_WIDTH = 32 + $clog2(LANES + 1);
  localparam int STAGES = 8;

  // Only the last group has lanes past point 255
  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam int LAST_POINT = (GROUPS - 1) * LANES;

  logic gclk;
  logic busy;

  kse_clock_gate u_gate (
    .clk     (clk),
    .en      (cal_valid || busy),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // Item flags from stage 1 to the write in stage 8, stage s at index s - 1
  logic       stage_valid [STAGES - 1:0];
  logic       stage_fresh [STAGES - 1:0];
  logic       stage_last [STAGES - 1:0];

  always_comb begin
    busy = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      busy = busy || stage_valid[stage];
    end
  end

  // Stage 1: sums of each half of the lanes, past point 255 as zero
  logic signed [HALF_WIDTH-1:0] term_re [LANES - 1:0];
  logic signed [HALF_WIDTH-1:0] term_im [LANES - 1:0];
  logic signed [HALF_WIDTH-1:0] partial_re [1:0];
  logic signed [HALF_WIDTH-1:0] partial_im [1:0];
  logic signed [HALF_WIDTH-1:0] half_re [1:0];
  logic signed [HALF_WIDTH-1:0] half_im [1:0];

  if (256 % LANES != 0) begin : g_partial
    logic [LANES-1:0] lane_valid;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] = (LAST_POINT + lane <= 255) || (cal_point != 8'(LAST_POINT));
        term_re[lane] = lane_valid[lane] ? HALF_WIDTH'($signed(product_re[lane])) : '0;
        term_im[lane] = lane_valid[lane] ? HALF_WIDTH'($signed(product_im[lane])) : '0;
      end
    end
  end else begin : g_whole
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        term_re[lane] = HALF_WIDTH'($signed(product_re[lane]));
        term_im[lane] = HALF_WIDTH'($signed(product_im[lane]));
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      partial_re[part] = '0;
      partial_im[part] = '0;
      for (int lane = part * HALF; lane < (part + 1) * HALF; lane++) begin
        partial_re[part] = partial_re[part] + term_re[lane];
        partial_im[part] = partial_im[part] + term_im[lane];
      end
    end
  end

  always_ff @(posedge gclk) begin
    half_re <= partial_re;
    half_im <= partial_im;
  end

  // Stage 2: the exact sum of the cycle
  logic signed [SUM_WIDTH-1:0] total_re;
  logic signed [SUM_WIDTH-1:0] total_im;

  always_ff @(posedge gclk) begin
    total_re <= SUM_WIDTH'(half_re[0]) + SUM_WIDTH'(half_re[1]);
    total_im <= SUM_WIDTH'(half_im[0]) + SUM_WIDTH'(half_im[1]);
  end

  // Stages 3 and 4: conversion
  logic [31:0] converted_re;
  logic [31:0] converted_im;

  kse_fp_from_int #(.WIDTH(SUM_WIDTH)) u_convert_re (
    .clk    (gclk),
    .value  (total_re),
    .result (converted_re)
  );

  kse_fp_from_int #(.WIDTH(SUM_WIDTH)) u_convert_im (
    .clk    (gclk),
    .value  (total_im),
    .result (converted_im)
  );

  // Store words in the order of the calibration schedule, one per update:
  // rows 2p and 2p + 1 of columns j = 0 to 2p + 1, then of the eight targets.
  // The read side walks them in stage 1, the write side in stage 8.
  localparam int READ = 0;
  localparam int WRITE = 1;

  logic       walk_step [1:0];
  logic [1:0] walk_bank [1:0];
  logic [8:0] walk_row [1:0];
  logic       walk_end [1:0];

  assign walk_step[READ] = stage_valid[0];
  assign walk_step[WRITE] = stage_valid[STAGES - 1];

  for (genvar side = 0; side < 2; side++) begin : g_walk
    logic [4:0] pair;
    logic       targets;
    logic [5:0] column;
    logic       odd;
    logic [8:0] triangle;
    logic [5:0] last_column;

    assign last_column = {pair, 1'b1};
    assign walk_bank[side] = {column[0], odd};
    assign walk_row[side] = targets ? 9'd300 + {2'd0, pair, 2'd0} + 9'(column[2:1])
                                    : triangle + 9'(column[5:1]);
    assign walk_end[side] = pair == 5'd23 && targets && column == 6'd7 && odd;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        pair <= 5'd0;
        targets <= 1'b0;
        column <= 6'd0;
        odd <= 1'b0;
        triangle <= 9'd0;
      end else if (walk_step[side]) begin
        if (!odd) begin
          odd <= 1'b1;
        end else if (!targets) begin
          if (column == last_column) begin
            targets <= 1'b1;
            column <= 6'd0;
            odd <= 1'b0;
          end else begin
            column <= column + 6'd1;
            // the upper entry of the last column is skipped
            odd <= (column + 6'd1 == last_column);
          end
        end else if (column != 6'd7) begin
          column <= column + 6'd1;
          odd <= 1'b0;
        end else begin
          targets <= 1'b0;
          column <= 6'd0;
          odd <= 1'b0;
          if (pair == 5'd23) begin
            pair <= 5'd0;
            triangle <= 9'd0;
          end else begin
            pair <= pair + 5'd1;
            triangle <= triangle + 9'(pair) + 9'd1;
          end
        end
      end
    end
  end

  assert property (@(posedge gclk) disable iff (!rst_n) (stage_valid[0] && stage_last[0]) |-> walk_end[READ])
    else $error("calibration walk out of step with the schedule");

  // Read in stage 1, write in stage 8
  assign cal_rd_valid = stage_valid[0] && !stage_fresh[0];
  assign cal_rd_bank = walk_bank[READ];
  assign cal_rd_row = walk_row[READ];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= cal_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    stage_fresh[0] <= cal_fresh;
    stage_last[0] <= cal_last;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_fresh[stage] <= stage_fresh[stage - 1];
      stage_last[stage] <= stage_last[stage - 1];
    end
  end

  // Stored value, zero on a fresh start
  logic [31:0] stored_re;
  logic [31:0] stored_im;

  always_ff @(posedge gclk) begin
    stored_re <= stage_fresh[2] ? 32'd0 : rd_data[31:0];
    stored_im <= stage_fresh[2] ? 32'd0 : rd_data[63:32];
  end

  // Stages 5 to 8: add
  logic [31:0] sum_re;
  logic [31:0] sum_im;

  kse_fp_add u_add_re (
    .clk (gclk),
    .a   (stored_re),
    .b   (converted_re),
    .sum (sum_re)
  );

  kse_fp_add u_add_im (
    .clk (gclk),
    .a   (stored_im),
    .b   (converted_im),
    .sum (sum_im)
  );

  assign cal_wr_valid = stage_valid[STAGES - 1];
  assign cal_wr_bank = walk_bank[WRITE];
  assign cal_wr_row = walk_row[WRITE];
  assign cal_wr_data = {sum_im, sum_re};
  assign cal_done = stage_valid[STAGES - 1] && stage_last[STAGES - 1];

endmodule
