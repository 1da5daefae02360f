// Scheduler and output stream as in the top, once with the output's mutant, with the clock gate held open

module out_miter #(
  // 1 holds the scheduler's other inputs to one steady synthesis stream, for the control
  parameter bit STREAM = 1'b0
) (
  input  logic        clk,
  output logic        inputs_legal,
  output logic        goal,
  output logic [31:0] lemmas
);

  // Free inputs
  logic        rst_n;
  logic        test_mode;
  logic [31:0] chain_head0;
  logic [31:0] chain_head1;
  logic        m_axis_tready;
  logic        job_valid;
  logic        job_type;
  logic [7:0]  job_line;
  logic [1:0]  job_slot_lo;
  logic [1:0]  job_slot_mid;
  logic [1:0]  job_slot_hi;
  logic        job_hi_zero;
  logic        job_set;
  logic        job_fresh;
  logic        window_ready;
  logic        head_ready;
  logic        next_ready;
  logic        head_ready_next;
  logic        next_ready_next;
  logic        cal_done;

  // Outputs of each scheduler
  typedef struct packed {
    logic              job_ready;
    logic              job_done;
    logic              window_valid;
    logic [1:0]        window_slot;
    logic [2:0]        window_coil;
    logic              window_zero;
    logic signed [9:0] window_base;
    logic [1:0]        window_extra;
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
  } sched_ports_t;

  sched_ports_t sched_port_original;
  sched_ports_t sched_port_mutant;

  // Outputs of each copy
  typedef struct packed {
    logic [1:0]  chain_shift;
    logic [1:0]  chain_empty;
    logic [1:0]  chain_empty_next;
    logic [63:0] m_axis_tdata;
    logic [18:0] m_axis_tuser;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        out_stall;
  } ports_t;

  ports_t port_original;
  ports_t port_mutant;

  kse_sched sched_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (sched_port_original.job_ready),
    .job_type         (job_type),
    .job_line         (job_line),
    .job_slot_lo      (job_slot_lo),
    .job_slot_mid     (job_slot_mid),
    .job_slot_hi      (job_slot_hi),
    .job_hi_zero      (job_hi_zero),
    .job_set          (job_set),
    .job_fresh        (job_fresh),
    .job_done         (sched_port_original.job_done),
    .window_valid     (sched_port_original.window_valid),
    .window_ready     (window_ready),
    .window_slot      (sched_port_original.window_slot),
    .window_coil      (sched_port_original.window_coil),
    .window_zero      (sched_port_original.window_zero),
    .window_base      (sched_port_original.window_base),
    .window_extra     (sched_port_original.window_extra),
    .head_ready       (head_ready),
    .next_ready       (next_ready),
    .head_ready_next  (head_ready_next),
    .next_ready_next  (next_ready_next),
    .x_load           (sched_port_original.x_load),
    .x_shift          (sched_port_original.x_shift),
    .item_read        (sched_port_original.item_read),
    .item_set         (sched_port_original.item_set),
    .item_address     (sched_port_original.item_address),
    .item_target      (sched_port_original.item_target),
    .item_use_held    (sched_port_original.item_use_held),
    .item_held_select (sched_port_original.item_held_select),
    .item_held_load0  (sched_port_original.item_held_load0),
    .item_held_load1  (sched_port_original.item_held_load1),
    .item_acc_enable  (sched_port_original.item_acc_enable),
    .item_acc_swap    (sched_port_original.item_acc_swap),
    .item_acc_replace (sched_port_original.item_acc_replace),
    .item_round       (sched_port_original.item_round),
    .item_round_select (sched_port_original.item_round_select),
    .stall            (sched_port_original.stall),
    .lane_advance     (sched_port_original.lane_advance),
    .chain_empty      (port_original.chain_empty),
    .chain_empty_next (port_original.chain_empty_next),
    .out_load         (sched_port_original.out_load),
    .out_chain        (sched_port_original.out_chain),
    .out_line         (sched_port_original.out_line),
    .out_coil         (sched_port_original.out_coil),
    .out_point        (sched_port_original.out_point),
    .out_last         (sched_port_original.out_last),
    .cal_valid        (sched_port_original.cal_valid),
    .cal_fresh        (sched_port_original.cal_fresh),
    .cal_last         (sched_port_original.cal_last),
    .cal_point        (sched_port_original.cal_point),
    .cal_done         (cal_done)
  );

  kse_sched sched_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (sched_port_mutant.job_ready),
    .job_type         (job_type),
    .job_line         (job_line),
    .job_slot_lo      (job_slot_lo),
    .job_slot_mid     (job_slot_mid),
    .job_slot_hi      (job_slot_hi),
    .job_hi_zero      (job_hi_zero),
    .job_set          (job_set),
    .job_fresh        (job_fresh),
    .job_done         (sched_port_mutant.job_done),
    .window_valid     (sched_port_mutant.window_valid),
    .window_ready     (window_ready),
    .window_slot      (sched_port_mutant.window_slot),
    .window_coil      (sched_port_mutant.window_coil),
    .window_zero      (sched_port_mutant.window_zero),
    .window_base      (sched_port_mutant.window_base),
    .window_extra     (sched_port_mutant.window_extra),
    .head_ready       (head_ready),
    .next_ready       (next_ready),
    .head_ready_next  (head_ready_next),
    .next_ready_next  (next_ready_next),
    .x_load           (sched_port_mutant.x_load),
    .x_shift          (sched_port_mutant.x_shift),
    .item_read        (sched_port_mutant.item_read),
    .item_set         (sched_port_mutant.item_set),
    .item_address     (sched_port_mutant.item_address),
    .item_target      (sched_port_mutant.item_target),
    .item_use_held    (sched_port_mutant.item_use_held),
    .item_held_select (sched_port_mutant.item_held_select),
    .item_held_load0  (sched_port_mutant.item_held_load0),
    .item_held_load1  (sched_port_mutant.item_held_load1),
    .item_acc_enable  (sched_port_mutant.item_acc_enable),
    .item_acc_swap    (sched_port_mutant.item_acc_swap),
    .item_acc_replace (sched_port_mutant.item_acc_replace),
    .item_round       (sched_port_mutant.item_round),
    .item_round_select (sched_port_mutant.item_round_select),
    .stall            (sched_port_mutant.stall),
    .lane_advance     (sched_port_mutant.lane_advance),
    .chain_empty      (port_mutant.chain_empty),
    .chain_empty_next (port_mutant.chain_empty_next),
    .out_load         (sched_port_mutant.out_load),
    .out_chain        (sched_port_mutant.out_chain),
    .out_line         (sched_port_mutant.out_line),
    .out_coil         (sched_port_mutant.out_coil),
    .out_point        (sched_port_mutant.out_point),
    .out_last         (sched_port_mutant.out_last),
    .cal_valid        (sched_port_mutant.cal_valid),
    .cal_fresh        (sched_port_mutant.cal_fresh),
    .cal_last         (sched_port_mutant.cal_last),
    .cal_point        (sched_port_mutant.cal_point),
    .cal_done         (cal_done)
  );

  kse_out original (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .out_load         (sched_port_original.out_load),
    .out_chain        (sched_port_original.out_chain),
    .out_line         (sched_port_original.out_line),
    .out_coil         (sched_port_original.out_coil),
    .out_point        (sched_port_original.out_point),
    .out_last         (sched_port_original.out_last),
    .chain_head0      (chain_head0),
    .chain_head1      (chain_head1),
    .chain_shift      (port_original.chain_shift),
    .chain_empty      (port_original.chain_empty),
    .chain_empty_next (port_original.chain_empty_next),
    .m_axis_tdata     (port_original.m_axis_tdata),
    .m_axis_tuser     (port_original.m_axis_tuser),
    .m_axis_tvalid    (port_original.m_axis_tvalid),
    .m_axis_tlast     (port_original.m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .out_stall        (port_original.out_stall)
  );

  kse_out_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .out_load         (sched_port_mutant.out_load),
    .out_chain        (sched_port_mutant.out_chain),
    .out_line         (sched_port_mutant.out_line),
    .out_coil         (sched_port_mutant.out_coil),
    .out_point        (sched_port_mutant.out_point),
    .out_last         (sched_port_mutant.out_last),
    .chain_head0      (chain_head0),
    .chain_head1      (chain_head1),
    .chain_shift      (port_mutant.chain_shift),
    .chain_empty      (port_mutant.chain_empty),
    .chain_empty_next (port_mutant.chain_empty_next),
    .m_axis_tdata     (port_mutant.m_axis_tdata),
    .m_axis_tuser     (port_mutant.m_axis_tuser),
    .m_axis_tvalid    (port_mutant.m_axis_tvalid),
    .m_axis_tlast     (port_mutant.m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .out_stall        (port_mutant.out_stall)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic steady;

  assign steady = (!started || rst_n) && !test_mode && m_axis_tready && job_valid && !job_type
               && window_ready && head_ready && next_ready && head_ready_next && next_ready_next && !cal_done;

  assign inputs_legal = (started || !rst_n) && (!STREAM || steady);

  // chain_empty_next stays between the two blocks and is left out, every other output must agree
  assign goal = sched_port_original == sched_port_mutant
             && {port_original.chain_shift, port_original.chain_empty, port_original.m_axis_tdata,
                 port_original.m_axis_tuser, port_original.m_axis_tvalid, port_original.m_axis_tlast,
                 port_original.out_stall}
             == {port_mutant.chain_shift, port_mutant.chain_empty, port_mutant.m_axis_tdata,
                 port_mutant.m_axis_tuser, port_mutant.m_axis_tvalid, port_mutant.m_axis_tlast,
                 port_mutant.out_stall};

  // Both schedulers hold the same state
  logic same_arrays;

  always_comb begin
    same_arrays = 1'b1;
    for (int index = 0; index < 2; index++) begin
      same_arrays = same_arrays
                 && sched_original.queued[index] == sched_mutant.queued[index]
                 && sched_original.fetched[index] == sched_mutant.fetched[index]
                 && sched_original.queue_type[index] == sched_mutant.queue_type[index]
                 && sched_original.queue_line[index] == sched_mutant.queue_line[index]
                 && sched_original.queue_slot_lo[index] == sched_mutant.queue_slot_lo[index]
                 && sched_original.queue_slot_mid[index] == sched_mutant.queue_slot_mid[index]
                 && sched_original.queue_slot_hi[index] == sched_mutant.queue_slot_hi[index]
                 && sched_original.queue_hi_zero[index] == sched_mutant.queue_hi_zero[index]
                 && sched_original.queue_set[index] == sched_mutant.queue_set[index]
                 && sched_original.queue_fresh[index] == sched_mutant.queue_fresh[index];
    end
    for (int stage = 0; stage < 8; stage++) begin
      same_arrays = same_arrays
                 && sched_original.stage_valid[stage] == sched_mutant.stage_valid[stage]
                 && sched_original.stage_round[stage] == sched_mutant.stage_round[stage]
                 && sched_original.stage_update[stage] == sched_mutant.stage_update[stage]
                 && sched_original.stage_half[stage] == sched_mutant.stage_half[stage]
                 && sched_original.stage_job_last[stage] == sched_mutant.stage_job_last[stage];
    end
    for (int stage = 0; stage < 5; stage++) begin
      same_arrays = same_arrays
                 && sched_original.stage_load[stage] == sched_mutant.stage_load[stage]
                 && sched_original.stage_shift[stage] == sched_mutant.stage_shift[stage]
                 && sched_original.stage_pair_check[stage] == sched_mutant.stage_pair_check[stage];
    end
    for (int stage = 0; stage < 7; stage++) begin
      same_arrays = same_arrays && sched_original.context_change[stage] == sched_mutant.context_change[stage];
    end
  end

  logic same_fetch;
  logic same_issue;
  logic same_context;

  assign same_fetch = sched_original.write_index == sched_mutant.write_index
                   && sched_original.fetch_index == sched_mutant.fetch_index
                   && sched_original.issue_index == sched_mutant.issue_index
                   && sched_original.fetch_group == sched_mutant.fetch_group
                   && sched_original.fetch_point == sched_mutant.fetch_point
                   && sched_original.fetch_outer == sched_mutant.fetch_outer
                   && sched_original.fetch_window == sched_mutant.fetch_window
                   && sched_original.fetch_phase == sched_mutant.fetch_phase
                   && sched_original.fetch_row_mod3 == sched_mutant.fetch_row_mod3
                   && sched_original.fetch_row_window == sched_mutant.fetch_row_window;

  assign same_issue = sched_original.issue_group == sched_mutant.issue_group
                   && sched_original.issue_point == sched_mutant.issue_point
                   && sched_original.issue_outer == sched_mutant.issue_outer
                   && sched_original.issue_inner == sched_mutant.issue_inner
                   && sched_original.issue_inner_mod3 == sched_mutant.issue_inner_mod3
                   && sched_original.issue_phase == sched_mutant.issue_phase
                   && sched_original.issue_half == sched_mutant.issue_half
                   && sched_original.issue_row_mod3 == sched_mutant.issue_row_mod3
                   && sched_original.phase_odd == sched_mutant.phase_odd
                   && sched_original.valid_1 == sched_mutant.valid_1
                   && sched_original.stall_odd == sched_mutant.stall_odd;

  assign same_context = sched_original.pending_line == sched_mutant.pending_line
                     && sched_original.pending_pair == sched_mutant.pending_pair
                     && sched_original.pending_point == sched_mutant.pending_point
                     && sched_original.pending_fresh == sched_mutant.pending_fresh
                     && sched_original.pending_line_last == sched_mutant.pending_line_last
                     && sched_original.context_line == sched_mutant.context_line
                     && sched_original.context_pair == sched_mutant.context_pair
                     && sched_original.context_point == sched_mutant.context_point
                     && sched_original.context_fresh == sched_mutant.context_fresh
                     && sched_original.context_line_last == sched_mutant.context_line_last;

  // Registers of each copy
  typedef struct packed {
    logic [1:0]  pending;
    logic [7:0]  remaining;
    logic [15:0] point;
    logic [15:0] line;
    logic [5:0]  coil;
    logic [1:0]  last;
    logic        current;
    logic        have_low;
    logic [31:0] low;
    logic [7:0]  low_point;
    logic [1:0]  buffered;
    logic        m_axis_tvalid;
    logic        out_stall;
    logic        head_last;
    logic [82:0] head;
    logic [83:0] spare;
  } registers_t;

  registers_t register_original;
  registers_t register_mutant;

  assign register_original = {
    original.pending[1], original.pending[0], original.remaining[1], original.remaining[0],
    original.point[1], original.point[0], original.line[1], original.line[0],
    original.coil[1], original.coil[0], original.last[1], original.last[0],
    original.current, original.have_low, original.low, original.low_point, original.buffered,
    original.m_axis_tvalid, original.out_stall, original.head_last, original.head, original.spare
  };

  assign register_mutant = {
    mutant.pending[1], mutant.pending[0], mutant.remaining[1], mutant.remaining[0],
    mutant.point[1], mutant.point[0], mutant.line[1], mutant.line[0],
    mutant.coil[1], mutant.coil[0], mutant.last[1], mutant.last[0],
    mutant.current, mutant.have_low, mutant.low, mutant.low_point, mutant.buffered,
    mutant.m_axis_tvalid, mutant.out_stall, mutant.head_last, mutant.head, mutant.spare
  };

  // The gate is modelled open. A cycle that the real gate would stop must then leave every
  // register as it was, which the lemma on the previous cycle checks.
  logic       stopped_before;
  registers_t register_before;

  always_ff @(posedge clk) begin
    stopped_before <= rst_n && !original.active && !test_mode;
    register_before <= register_original;
  end

  always_comb begin
    lemmas = '1;
    lemmas[0] = register_original == register_mutant;
    lemmas[1] = !(stopped_before && rst_n) || register_original == register_before;
    lemmas[2] = original.m_axis_tvalid == (original.buffered != 2'd0);
    lemmas[3] = original.buffered != 2'd3;
    lemmas[4] = !original.out_stall || original.m_axis_tvalid;

    // Behind the second rounding item of a pair comes no rounding item
    lemmas[5] = !(sched_original.stage_round[0] && sched_original.stage_half[0] && sched_original.issue_inner == 6'd47);
    for (int stage = 1; stage < 8; stage++) begin
      lemmas[5 + stage] = !(sched_original.stage_round[stage] && sched_original.stage_half[stage]
                            && sched_original.stage_round[stage - 1]);
    end

    // The scheduler reads chain_empty_next only for a rounding item that reaches stage 8 next
    lemmas[13] = !sched_original.round_8_next
              || port_original.chain_empty_next[sched_original.half_8_next]
                 == port_mutant.chain_empty_next[sched_original.half_8_next];
    lemmas[14] = same_arrays;
    lemmas[15] = same_fetch;
    lemmas[16] = same_issue;
    lemmas[17] = same_context;
  end

endmodule
