// GRAPPA k-space synthesis engine, top level

module kse #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic [18:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         irq,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  logic core_rst_n;
  logic ring_reset_n;

  kse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  kse_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Registers and ring
  logic        run;
  logic        clear;
  logic [31:0] tikhonov;
  logic [31:0] pivot_floor;
  logic [7:0]  status;
  logic [4:0]  err_set;
  logic        lines_done_inc;
  logic [7:0]  lines_skipped_add;
  logic        out_stall;
  logic        in_stall;
  logic        solves_done_inc;
  logic        solves_abort_inc;

  logic        acc_valid;
  logic        acc_write;
  logic [6:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [7:0]  acc_status;

  logic        ring_req;
  logic [7:0]  ring_cmd;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic        core_ready;
  logic [31:0] ring_rdata;
  logic [7:0]  ring_rstatus;

  kse_regs #(.LANES(LANES)) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .acc_status        (acc_status),
    .status            (status),
    .err_set           (err_set),
    .lines_done_inc    (lines_done_inc),
    .lines_skipped_add (lines_skipped_add),
    .out_stall         (out_stall),
    .in_stall          (in_stall),
    .solves_done_inc   (solves_done_inc),
    .solves_abort_inc  (solves_abort_inc),
    .run               (run),
    .clear             (clear),
    .tikhonov          (tikhonov),
    .pivot_floor       (pivot_floor),
    .irq               (irq)
  );

  kse_ring_bridge u_ring_bridge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req        (ring_req),
    .cmd        (ring_cmd),
    .wdata      (ring_wdata),
    .ack        (ring_ack),
    .core_ready (core_ready),
    .rdata      (ring_rdata),
    .rstatus    (ring_rstatus),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .acc_status (acc_status)
  );

  kse_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req            (ring_req),
    .cmd            (ring_cmd),
    .wdata          (ring_wdata),
    .ack            (ring_ack),
    .core_ready     (core_ready),
    .rdata          (ring_rdata),
    .rstatus        (ring_rstatus)
  );

  // Input and line window
  logic         line_req;
  logic [7:0]   line_num;
  logic         line_cal;
  logic         line_grant;
  logic [1:0]   line_slot;
  logic         line_end;
  logic         line_ok;
  logic         window_wr_valid;
  logic [9:0]   window_wr_addr;
  logic [255:0] window_wr_data;
  logic         window_wr_ready;
  logic         window_rd_valid;
  logic [9:0]   window_rd_addr;
  logic         window_rd_ready;
  logic [255:0] window_rd_data;
  logic         err_tag;

  kse_axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .run           (run),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .line_req      (line_req),
    .line_num      (line_num),
    .line_cal      (line_cal),
    .line_grant    (line_grant),
    .line_slot     (line_slot),
    .line_end      (line_end),
    .line_ok       (line_ok),
    .wr_valid      (window_wr_valid),
    .wr_addr       (window_wr_addr),
    .wr_data       (window_wr_data),
    .wr_ready      (window_wr_ready),
    .in_stall      (in_stall),
    .err_tag       (err_tag)
  );

  kse_line_window u_line_window (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .wr_valid (window_wr_valid),
    .wr_addr  (window_wr_addr),
    .wr_data  (window_wr_data),
    .wr_ready (window_wr_ready),
    .rd_valid (window_rd_valid),
    .rd_addr  (window_rd_addr),
    .rd_ready (window_rd_ready),
    .rd_data  (window_rd_data)
  );

  // Sequencer
  logic       job_valid;
  logic       job_ready;
  logic       job_type;
  logic [7:0] job_line;
  logic [1:0] job_slot_lo;
  logic [1:0] job_slot_mid;
  logic [1:0] job_slot_hi;
  logic       job_hi_zero;
  logic       job_set;
  logic       job_fresh;
  logic       job_done;
  logic       solve_start;
  logic       wr_set;
  logic       wr_set_free;
  logic       solve_busy;
  logic       solve_done;
  logic       solve_abort;
  logic       err_seq;
  logic       err_no_triple;
  logic       err_no_weights;

  kse_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .line_req          (line_req),
    .line_num          (line_num),
    .line_cal          (line_cal),
    .line_grant        (line_grant),
    .line_slot         (line_slot),
    .line_end          (line_end),
    .line_ok           (line_ok),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_type          (job_type),
    .job_line          (job_line),
    .job_slot_lo       (job_slot_lo),
    .job_slot_mid      (job_slot_mid),
    .job_slot_hi       (job_slot_hi),
    .job_hi_zero       (job_hi_zero),
    .job_set           (job_set),
    .job_fresh         (job_fresh),
    .job_done          (job_done),
    .solve_start       (solve_start),
    .wr_set            (wr_set),
    .wr_set_free       (wr_set_free),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .solve_abort       (solve_abort),
    .run               (run),
    .clear             (clear),
    .status            (status),
    .err_seq           (err_seq),
    .err_no_triple     (err_no_triple),
    .err_no_weights    (err_no_weights),
    .lines_done_inc    (lines_done_inc),
    .lines_skipped_add (lines_skipped_add),
    .solves_done_inc   (solves_done_inc),
    .solves_abort_inc  (solves_abort_inc)
  );

  assign err_set = {err_no_weights, err_no_triple, solve_abort, err_seq, err_tag};

  // Schedule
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
    .rst_n            (core_rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_type         (job_type),
    .job_line         (job_line),
    .job_slot_lo      (job_slot_lo),
    .job_slot_mid     (job_slot_mid),
    .job_slot_hi      (job_slot_hi),
    .job_hi_zero      (job_hi_zero),
    .job_set          (job_set),
    .job_fresh        (job_fresh),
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

  // Aligner
  logic [31:0] x_load_data [LANES];
  logic [31:0] x_top;

  kse_align #(.LANES(LANES)) u_align (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stall        (stall),
    .window_valid (window_valid),
    .window_ready (window_ready),
    .window_slot  (window_slot),
    .window_coil  (window_coil),
    .window_zero  (window_zero),
    .window_base  (window_base),
    .window_extra (window_extra),
    .rd_valid     (window_rd_valid),
    .rd_addr      (window_rd_addr),
    .rd_ready     (window_rd_ready),
    .rd_data      (window_rd_data),
    .x_load       (x_load),
    .x_shift      (x_shift),
    .head_ready   (head_ready),
    .next_ready   (next_ready),
    .head_ready_next (head_ready_next),
    .next_ready_next (next_ready_next),
    .x_load_data  (x_load_data),
    .x_top        (x_top)
  );

  // Weight broadcast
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
    .rst_n            (core_rst_n),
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

  // Lanes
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
      .test_mode    (test_mode),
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

  // Calibration and the normal-equation store
  logic        cal_rd_valid;
  logic [1:0]  cal_rd_bank;
  logic [8:0]  cal_rd_row;
  logic        cal_wr_valid;
  logic [1:0]  cal_wr_bank;
  logic [8:0]  cal_wr_row;
  logic [63:0] cal_wr_data;
  logic        sol_rd_valid;
  logic [1:0]  sol_rd_bank;
  logic [8:0]  sol_rd_row;
  logic        sol_wr_valid;
  logic [1:0]  sol_wr_bank;
  logic [8:0]  sol_wr_row;
  logic [63:0] sol_wr_data;
  logic [63:0] store_rd_data;

  kse_cal #(.LANES(LANES)) u_cal (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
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

  kse_ne_store u_ne_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .owner_solver (solve_busy),
    .cal_rd_valid (cal_rd_valid),
    .cal_rd_bank  (cal_rd_bank),
    .cal_rd_row   (cal_rd_row),
    .cal_wr_valid (cal_wr_valid),
    .cal_wr_bank  (cal_wr_bank),
    .cal_wr_row   (cal_wr_row),
    .cal_wr_data  (cal_wr_data),
    .sol_rd_valid (sol_rd_valid),
    .sol_rd_bank  (sol_rd_bank),
    .sol_rd_row   (sol_rd_row),
    .sol_wr_valid (sol_wr_valid),
    .sol_wr_bank  (sol_wr_bank),
    .sol_wr_row   (sol_wr_row),
    .sol_wr_data  (sol_wr_data),
    .rd_data      (store_rd_data)
  );

  // Solver
  kse_solver u_solver (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .solve_start  (solve_start),
    .tikhonov     (tikhonov),
    .pivot_floor  (pivot_floor),
    .wr_set       (wr_set),
    .wr_set_free  (wr_set_free),
    .solve_busy   (solve_busy),
    .solve_done   (solve_done),
    .solve_abort  (solve_abort),
    .st_rd_valid  (sol_rd_valid),
    .st_rd_bank   (sol_rd_bank),
    .st_rd_row    (sol_rd_row),
    .st_rd_data   (store_rd_data),
    .st_wr_valid  (sol_wr_valid),
    .st_wr_bank   (sol_wr_bank),
    .st_wr_row    (sol_wr_row),
    .st_wr_data   (sol_wr_data),
    .w_wr_valid   (w_wr_valid),
    .w_wr_set     (w_wr_set),
    .w_wr_addr    (w_wr_addr),
    .w_wr_data    (w_wr_data),
    .k_wr_valid   (k_wr_valid),
    .k_wr_set     (k_wr_set),
    .k_wr_target  (k_wr_target),
    .k_wr_shift   (k_wr_shift)
  );

  // Output
  kse_out #(.LANES(LANES)) u_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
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

endmodule
