// Output stream and its mutant side by side, loaded by the scheduler as in the top, with the clock gate held open

module out_miter (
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

  // Chain loads from the scheduler, which sees the chains of the original copy
  logic        out_load;
  logic        out_chain;
  logic [7:0]  out_line;
  logic [2:0]  out_coil;
  logic [7:0]  out_point;
  logic        out_last;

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

  kse_sched sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (),
    .job_type         (job_type),
    .job_line         (job_line),
    .job_slot_lo      (job_slot_lo),
    .job_slot_mid     (job_slot_mid),
    .job_slot_hi      (job_slot_hi),
    .job_hi_zero      (job_hi_zero),
    .job_set          (job_set),
    .job_fresh        (job_fresh),
    .job_done         (),
    .window_valid     (),
    .window_ready     (window_ready),
    .window_slot      (),
    .window_coil      (),
    .window_zero      (),
    .window_base      (),
    .window_extra     (),
    .head_ready       (head_ready),
    .next_ready       (next_ready),
    .head_ready_next  (head_ready_next),
    .next_ready_next  (next_ready_next),
    .x_load           (),
    .x_shift          (),
    .item_read        (),
    .item_set         (),
    .item_address     (),
    .item_target      (),
    .item_use_held    (),
    .item_held_select (),
    .item_held_load0  (),
    .item_held_load1  (),
    .item_acc_enable  (),
    .item_acc_swap    (),
    .item_acc_replace (),
    .item_round       (),
    .item_round_select (),
    .stall            (),
    .lane_advance     (),
    .chain_empty      (port_original.chain_empty),
    .chain_empty_next (port_original.chain_empty_next),
    .out_load         (out_load),
    .out_chain        (out_chain),
    .out_line         (out_line),
    .out_coil         (out_coil),
    .out_point        (out_point),
    .out_last         (out_last),
    .cal_valid        (),
    .cal_fresh        (),
    .cal_last         (),
    .cal_point        (),
    .cal_done         (cal_done)
  );

  kse_out original (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .out_load         (out_load),
    .out_chain        (out_chain),
    .out_line         (out_line),
    .out_coil         (out_coil),
    .out_point        (out_point),
    .out_last         (out_last),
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
    .out_load         (out_load),
    .out_chain        (out_chain),
    .out_line         (out_line),
    .out_coil         (out_coil),
    .out_point        (out_point),
    .out_last         (out_last),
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

  assign inputs_legal = started || !rst_n;

  // The scheduler reads chain_empty_next only for a rounding item that reaches stage 8 next, and
  // then only the bit of that item's chain. That bit must agree, every other output in full.
  logic empty_next_read;

  assign empty_next_read = !sched.round_8_next
                        || port_original.chain_empty_next[sched.half_8_next] == port_mutant.chain_empty_next[sched.half_8_next];

  assign goal = empty_next_read
             && {port_original.chain_shift, port_original.chain_empty, port_original.m_axis_tdata,
                 port_original.m_axis_tuser, port_original.m_axis_tvalid, port_original.m_axis_tlast,
                 port_original.out_stall}
             == {port_mutant.chain_shift, port_mutant.chain_empty, port_mutant.m_axis_tdata,
                 port_mutant.m_axis_tuser, port_mutant.m_axis_tvalid, port_mutant.m_axis_tlast,
                 port_mutant.out_stall};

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
    lemmas[5] = !(sched.stage_round[0] && sched.stage_half[0] && sched.issue_inner == 6'd47);
    for (int stage = 1; stage < 8; stage++) begin
      lemmas[5 + stage] = !(sched.stage_round[stage] && sched.stage_half[stage] && sched.stage_round[stage - 1]);
    end
  end

endmodule
