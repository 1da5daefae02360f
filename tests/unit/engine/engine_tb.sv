// Engine unit testbench: schedule, aligner, broadcast, lanes, calibration and
// output against behavioural line window and store models.
// Plusargs: +case=DIR (generated files), +stall=N (percent of cycles with
// m_axis_tready low), +gap=N (percent of line-window reads refused).

`timescale 1ns / 1ps

module engine_tb;

  parameter int LANES = 8;

  localparam int MAX_BEATS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.464 clk = !clk;

  // Case files
  string       case_dir;
  int          stall_percent;
  int          gap_percent;
  logic [31:0] lines [4 * 8 * 256];
  logic [31:0] weights [768];
  logic [7:0]  shifts [16];
  logic [63:0] store_init [2048];
  logic [63:0] store_final [2048];
  logic [23:0] jobs [16];
  logic [95:0] beats [MAX_BEATS];
  logic [31:0] counts [2];

  // Line window model: a read taken in cycle c returns in cycle c + 2
  logic         rd_valid;
  logic [9:0]   rd_addr;
  logic         rd_ready;
  logic [255:0] rd_data;
  logic [255:0] rd_pipe;
  logic         refuse;

  assign rd_ready = !refuse;

  always_ff @(posedge clk) begin
    refuse <= ($urandom_range(99) < gap_percent);
    if (rd_valid && rd_ready) begin
      for (int sample = 0; sample < 8; sample++) begin
        rd_pipe[32 * sample +: 32] <= lines[{rd_addr[9:5], 8'(rd_addr[4:0]) * 8'd8 + 8'(sample)}];
      end
    end else begin
      rd_pipe <= 'x;
    end
    rd_data <= rd_pipe;
  end

  // Store model
  logic        cal_rd_valid;
  logic [1:0]  cal_rd_bank;
  logic [8:0]  cal_rd_row;
  logic        cal_wr_valid;
  logic [1:0]  cal_wr_bank;
  logic [8:0]  cal_wr_row;
  logic [63:0] cal_wr_data;
  logic [63:0] store [2048];
  logic [63:0] store_pipe;
  logic [63:0] store_rd_data;

  always_ff @(posedge clk) begin
    if (cal_rd_valid) begin
      store_pipe <= store[{cal_rd_bank, cal_rd_row}];
    end else begin
      store_pipe <= 'x;
    end
    store_rd_data <= store_pipe;
    if (cal_wr_valid) begin
      store[{cal_wr_bank, cal_wr_row}] <= cal_wr_data;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(cal_rd_valid && cal_wr_valid && cal_rd_bank == cal_wr_bank))
    else $error("store read and write in one bank");

  // Engine
  logic              job_valid;
  logic              job_ready;
  logic [23:0]       job;
  logic              job_done;
  logic              window_valid;
  logic              window_ready;
  logic [1:0]        window_slot;
  logic [2:0]        window_coil;
  logic              window_zero;
  logic signed [9:0] window_base;
  logic [1:0]        window_extra;
  logic              head_ready;
  logic              head_ready_next;
  logic              next_ready;
  logic              next_ready_next;
  logic              x_load;
  logic              x_shift;
  logic              item_read;
  logic              item_set;
  logic [8:0]        item_address;
  logic [2:0]        item_target;
  logic              item_use_held;
  logic              item_held_select;
  logic              item_held_load0;
  logic              item_held_load1;
  logic              item_acc_enable;
  logic              item_acc_swap;
  logic              item_acc_replace;
  logic              item_round;
  logic              item_round_select;
  logic              stall;
  logic              lane_advance;
  logic [1:0]        chain_empty;
  logic [1:0]        chain_empty_next;
  logic              out_load;
  logic              out_chain;
  logic [7:0]        out_line;
  logic [2:0]        out_coil;
  logic [7:0]        out_point;
  logic              out_last;
  logic              cal_valid;
  logic              cal_fresh;
  logic              cal_last;
  logic [7:0]        cal_point;
  logic              cal_done;

  kse_sched #(.LANES(LANES)) u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_type         (job[19]),
    .job_line         (job[18:11]),
    .job_slot_lo      (job[10:9]),
    .job_slot_mid     (job[8:7]),
    .job_slot_hi      (job[6:5]),
    .job_hi_zero      (job[2]),
    .job_set          (job[1]),
    .job_fresh        (job[0]),
    .job_done         (job_done),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window_slot      (window_slot),
    .window_coil      (window_coil),
    .window_zero      (window_zero),
    .window_base      (window_base),
    .window_extra     (window_extra),
    .head_ready       (head_ready),
    .next_ready       (next_ready),
    .head_ready_next  (head_ready_next),
    .next_ready_next  (next_ready_next),
    .x_load           (x_load),
    .x_shift          (x_shift),
    .item_read        (item_read),
    .item_set         (item_set),
    .item_address     (item_address),
    .item_target      (item_target),
    .item_use_held    (item_use_held),
    .item_held_select (item_held_select),
    .item_held_load0  (item_held_load0),
    .item_held_load1  (item_held_load1),
    .item_acc_enable  (item_acc_enable),
    .item_acc_swap    (item_acc_swap),
    .item_acc_replace (item_acc_replace),
    .item_round       (item_round),
    .item_round_select (item_round_select),
    .stall            (stall),
    .lane_advance     (lane_advance),
    .chain_empty      (chain_empty),
    .chain_empty_next (chain_empty_next),
    .out_load         (out_load),
    .out_chain        (out_chain),
    .out_line         (out_line),
    .out_coil         (out_coil),
    .out_point        (out_point),
    .out_last         (out_last),
    .cal_valid        (cal_valid),
    .cal_fresh        (cal_fresh),
    .cal_last         (cal_last),
    .cal_point        (cal_point),
    .cal_done         (cal_done)
  );

  logic [31:0] x_load_data [LANES];
  logic [31:0] x_top;

  kse_align #(.LANES(LANES)) u_align (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .window_valid (window_valid),
    .window_ready (window_ready),
    .window_slot  (window_slot),
    .window_coil  (window_coil),
    .window_zero  (window_zero),
    .window_base  (window_base),
    .window_extra (window_extra),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .x_load       (x_load),
    .x_shift      (x_shift),
    .head_ready   (head_ready),
    .next_ready   (next_ready),
    .head_ready_next (head_ready_next),
    .next_ready_next (next_ready_next),
    .x_load_data  (x_load_data),
    .x_top        (x_top)
  );

  logic        w_wr_valid;
  logic        w_wr_set;
  logic [8:0]  w_wr_addr;
  logic [31:0] w_wr_data;
  logic        k_wr_valid;
  logic        k_wr_set;
  logic [2:0]  k_wr_target;
  logic [5:0]  k_wr_shift;
  logic [31:0] weight;
  logic        use_held;
  logic        held_select;
  logic        held_load0;
  logic        held_load1;
  logic        acc_enable;
  logic        acc_swap;
  logic        acc_replace;
  logic        round_enable;
  logic        round_select;
  logic [5:0]  round_shift;

  kse_bcast u_bcast (
    .clk              (clk),
    .rst_n            (rst_n),
    .stall            (stall),
    .item_read        (item_read),
    .item_set         (item_set),
    .item_address     (item_address),
    .item_target      (item_target),
    .item_use_held    (item_use_held),
    .item_held_select (item_held_select),
    .item_held_load0  (item_held_load0),
    .item_held_load1  (item_held_load1),
    .item_acc_enable  (item_acc_enable),
    .item_acc_swap    (item_acc_swap),
    .item_acc_replace (item_acc_replace),
    .item_round       (item_round),
    .item_round_select (item_round_select),
    .w_wr_valid       (w_wr_valid),
    .w_wr_set         (w_wr_set),
    .w_wr_addr        (w_wr_addr),
    .w_wr_data        (w_wr_data),
    .k_wr_valid       (k_wr_valid),
    .k_wr_set         (k_wr_set),
    .k_wr_target      (k_wr_target),
    .k_wr_shift       (k_wr_shift),
    .weight           (weight),
    .use_held         (use_held),
    .held_select      (held_select),
    .held_load0       (held_load0),
    .held_load1       (held_load1),
    .acc_enable       (acc_enable),
    .acc_swap         (acc_swap),
    .acc_replace      (acc_replace),
    .round_enable     (round_enable),
    .round_select     (round_select),
    .round_shift      (round_shift)
  );

  logic [31:0] lane_x [LANES];
  logic [31:0] lane_chain0 [LANES];
  logic [31:0] lane_chain1 [LANES];
  logic [32:0] product_re [LANES];
  logic [32:0] product_im [LANES];
  logic [1:0]  chain_shift;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] x_shift_in;
    logic [31:0] chain_in0;
    logic [31:0] chain_in1;

    if (lane == LANES - 1) begin : g_top
      assign x_shift_in = x_top;
      assign chain_in0 = 32'd0;
      assign chain_in1 = 32'd0;
    end else begin : g_inner
      assign x_shift_in = lane_x[lane + 1];
      assign chain_in0 = lane_chain0[lane + 1];
      assign chain_in1 = lane_chain1[lane + 1];
    end

    kse_lane u_lane (
      .clk          (clk),
      .test_mode    (1'b0),
      .advance      (lane_advance),
      .x_load       (x_load),
      .x_shift      (x_shift),
      .x_load_data  (x_load_data[lane]),
      .x_shift_in   (x_shift_in),
      .x_out        (lane_x[lane]),
      .weight       (weight),
      .use_held     (use_held),
      .held_select  (held_select),
      .held_load0   (held_load0),
      .held_load1   (held_load1),
      .acc_enable   (acc_enable),
      .acc_swap     (acc_swap),
      .acc_replace  (acc_replace),
      .round_enable (round_enable),
      .round_select (round_select),
      .round_shift  (round_shift),
      .product_re   (product_re[lane]),
      .product_im   (product_im[lane]),
      .chain_shift  (chain_shift),
      .chain_in0    (chain_in0),
      .chain_in1    (chain_in1),
      .chain_out0   (lane_chain0[lane]),
      .chain_out1   (lane_chain1[lane])
    );
  end

  kse_cal #(.LANES(LANES)) u_cal (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .cal_valid    (cal_valid),
    .cal_fresh    (cal_fresh),
    .cal_last     (cal_last),
    .cal_point    (cal_point),
    .product_re   (product_re),
    .product_im   (product_im),
    .cal_done     (cal_done),
    .cal_rd_valid (cal_rd_valid),
    .cal_rd_bank  (cal_rd_bank),
    .cal_rd_row   (cal_rd_row),
    .cal_wr_valid (cal_wr_valid),
    .cal_wr_bank  (cal_wr_bank),
    .cal_wr_row   (cal_wr_row),
    .cal_wr_data  (cal_wr_data),
    .rd_data      (store_rd_data)
  );

  logic [63:0] m_axis_tdata;
  logic [18:0] m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        out_stall;

  kse_out #(.LANES(LANES)) u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .out_load      (out_load),
    .out_chain     (out_chain),
    .out_line      (out_line),
    .out_coil      (out_coil),
    .out_point     (out_point),
    .out_last      (out_last),
    .chain_head0   (lane_chain0[0]),
    .chain_head1   (lane_chain1[0]),
    .chain_shift   (chain_shift),
    .chain_empty   (chain_empty),
    .chain_empty_next (chain_empty_next),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .out_stall     (out_stall)
  );

  // Output check
  int     beat_count = 0;
  int     error_count = 0;
  int     done_count = 0;
  longint cycle;
  longint last_tlast = 0;
  longint line_cycles [$];

  always_ff @(posedge clk) begin
    m_axis_tready <= ($urandom_range(99) >= stall_percent);
  end

  // Stall cycles by cause
  longint window_stalls = 0;
  longint chain_stalls = 0;

  always_ff @(posedge clk) begin
    if (rst_n && u_sched.window_wait) begin
      window_stalls <= window_stalls + 1;
    end
    if (rst_n && u_sched.chain_wait) begin
      chain_stalls <= chain_stalls + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (beat_count >= counts[1]) begin
        $display("FAIL extra beat %h", m_axis_tdata);
        error_count++;
      end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== beats[beat_count][83:0]) begin
        if (error_count < 10) begin
          $display("FAIL beat %0d: got last %b user %h data %h, expected last %b user %h data %h",
                   beat_count, m_axis_tlast, m_axis_tuser, m_axis_tdata,
                   beats[beat_count][83], beats[beat_count][82:64], beats[beat_count][63:0]);
        end
        error_count++;
      end
      if (m_axis_tlast) begin
        if (last_tlast != 0) begin
          line_cycles.push_back(cycle - last_tlast);
        end
        last_tlast <= cycle;
      end
      beat_count++;
    end
    if (rst_n && job_done) begin
      done_count++;
    end
  end

  // Weight sets through the solver port, then the jobs
  logic feeding = 1'b0;
  int   next_job = 0;

  assign job_valid = feeding && (next_job < counts[0]);
  assign job = jobs[next_job];

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      next_job <= next_job + 1;
    end
  end

  initial begin

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/engine/case12";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    $readmemh({case_dir, "/lines.hex"}, lines);
    $readmemh({case_dir, "/weights.hex"}, weights);
    $readmemh({case_dir, "/shifts.hex"}, shifts);
    $readmemh({case_dir, "/store_init.hex"}, store_init);
    $readmemh({case_dir, "/store_final.hex"}, store_final);
    $readmemh({case_dir, "/jobs.hex"}, jobs);
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh({case_dir, "/counts.hex"}, counts);
    store = store_init;

    w_wr_valid = 1'b0;
    w_wr_set = 1'b0;
    w_wr_addr = '0;
    w_wr_data = '0;
    k_wr_valid = 1'b0;
    k_wr_set = 1'b0;
    k_wr_target = '0;
    k_wr_shift = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int index = 0; index < 768; index++) begin
      @(posedge clk);
      w_wr_valid <= 1'b1;
      w_wr_set <= index >= 384;
      w_wr_addr <= 9'(index % 384);
      w_wr_data <= weights[index];
    end
    for (int index = 0; index < 16; index++) begin
      @(posedge clk);
      w_wr_valid <= 1'b0;
      k_wr_valid <= 1'b1;
      k_wr_set <= index >= 8;
      k_wr_target <= 3'(index % 8);
      k_wr_shift <= shifts[index][5:0];
    end
    @(posedge clk);
    k_wr_valid <= 1'b0;

    feeding <= 1'b1;

    while (done_count < counts[0] || beat_count < counts[1]) begin
      @(posedge clk);
      if (cycle > 400000) begin
        $display("FAIL timeout: %0d of %0d jobs done, %0d of %0d beats", done_count, counts[0], beat_count, counts[1]);
        $error("timeout");
        $finish;
      end
    end
    repeat (20) @(posedge clk);

    for (int index = 0; index < 2048; index++) begin
      if (store[index] !== store_final[index]) begin
        if (error_count < 10) begin
          $display("FAIL store bank %0d row %0d: got %h expected %h", index / 512, index % 512, store[index], store_final[index]);
        end
        error_count++;
      end
    end

    foreach (line_cycles[index]) begin
      $display("line interval %0d: %0d cycles", index, line_cycles[index]);
    end
    $display("cycles %0d, beats %0d, jobs %0d", cycle, beat_count, done_count);
    $display("stall cycles: %0d waiting for windows, %0d waiting for the output", window_stalls, chain_stalls);
    if (error_count != 0) begin
      $display("FAIL engine_tb: %0d mismatches", error_count);
      $error("mismatch");
    end else begin
      $display("PASS engine_tb");
    end
    $finish;
  end

endmodule
