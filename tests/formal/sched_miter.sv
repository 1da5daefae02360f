// Scheduler and its mutant on the same inputs

module sched_miter #(
  // Clock edges that every reset lasts at the least
  parameter int RESET_EDGES = 4
) (
  input  logic        clk,
  output logic        inputs_legal,
  output logic        goal,
  output logic [31:0] lemmas
);

  // Free inputs
  logic       rst_n;
  logic       job_valid;
  logic       job_type;
  logic [7:0] job_line;
  logic [1:0] job_slot_lo;
  logic [1:0] job_slot_mid;
  logic [1:0] job_slot_hi;
  logic       job_hi_zero;
  logic       job_set;
  logic       job_fresh;
  logic       window_ready;
  logic       head_ready;
  logic       next_ready;
  logic       head_ready_next;
  logic       next_ready_next;
  logic [1:0] chain_empty;
  logic [1:0] chain_empty_next;
  logic       cal_done;

  // Outputs of each copy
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
  } ports_t;

  ports_t port_original;
  ports_t port_mutant;

  kse_sched original (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (port_original.job_ready),
    .job_type         (job_type),
    .job_line         (job_line),
    .job_slot_lo      (job_slot_lo),
    .job_slot_mid     (job_slot_mid),
    .job_slot_hi      (job_slot_hi),
    .job_hi_zero      (job_hi_zero),
    .job_set          (job_set),
    .job_fresh        (job_fresh),
    .job_done         (port_original.job_done),
    .window_valid     (port_original.window_valid),
    .window_ready     (window_ready),
    .window_slot      (port_original.window_slot),
    .window_coil      (port_original.window_coil),
    .window_zero      (port_original.window_zero),
    .window_base      (port_original.window_base),
    .window_extra     (port_original.window_extra),
    .head_ready       (head_ready),
    .next_ready       (next_ready),
    .head_ready_next  (head_ready_next),
    .next_ready_next  (next_ready_next),
    .x_load           (port_original.x_load),
    .x_shift          (port_original.x_shift),
    .item_read        (port_original.item_read),
    .item_set         (port_original.item_set),
    .item_address     (port_original.item_address),
    .item_target      (port_original.item_target),
    .item_use_held    (port_original.item_use_held),
    .item_held_select (port_original.item_held_select),
    .item_held_load0  (port_original.item_held_load0),
    .item_held_load1  (port_original.item_held_load1),
    .item_acc_enable  (port_original.item_acc_enable),
    .item_acc_swap    (port_original.item_acc_swap),
    .item_acc_replace (port_original.item_acc_replace),
    .item_round       (port_original.item_round),
    .item_round_select(port_original.item_round_select),
    .stall            (port_original.stall),
    .lane_advance     (port_original.lane_advance),
    .chain_empty      (chain_empty),
    .chain_empty_next (chain_empty_next),
    .out_load         (port_original.out_load),
    .out_chain        (port_original.out_chain),
    .out_line         (port_original.out_line),
    .out_coil         (port_original.out_coil),
    .out_point        (port_original.out_point),
    .out_last         (port_original.out_last),
    .cal_valid        (port_original.cal_valid),
    .cal_fresh        (port_original.cal_fresh),
    .cal_last         (port_original.cal_last),
    .cal_point        (port_original.cal_point),
    .cal_done         (cal_done)
  );

  kse_sched_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (port_mutant.job_ready),
    .job_type         (job_type),
    .job_line         (job_line),
    .job_slot_lo      (job_slot_lo),
    .job_slot_mid     (job_slot_mid),
    .job_slot_hi      (job_slot_hi),
    .job_hi_zero      (job_hi_zero),
    .job_set          (job_set),
    .job_fresh        (job_fresh),
    .job_done         (port_mutant.job_done),
    .window_valid     (port_mutant.window_valid),
    .window_ready     (window_ready),
    .window_slot      (port_mutant.window_slot),
    .window_coil      (port_mutant.window_coil),
    .window_zero      (port_mutant.window_zero),
    .window_base      (port_mutant.window_base),
    .window_extra     (port_mutant.window_extra),
    .head_ready       (head_ready),
    .next_ready       (next_ready),
    .head_ready_next  (head_ready_next),
    .next_ready_next  (next_ready_next),
    .x_load           (port_mutant.x_load),
    .x_shift          (port_mutant.x_shift),
    .item_read        (port_mutant.item_read),
    .item_set         (port_mutant.item_set),
    .item_address     (port_mutant.item_address),
    .item_target      (port_mutant.item_target),
    .item_use_held    (port_mutant.item_use_held),
    .item_held_select (port_mutant.item_held_select),
    .item_held_load0  (port_mutant.item_held_load0),
    .item_held_load1  (port_mutant.item_held_load1),
    .item_acc_enable  (port_mutant.item_acc_enable),
    .item_acc_swap    (port_mutant.item_acc_swap),
    .item_acc_replace (port_mutant.item_acc_replace),
    .item_round       (port_mutant.item_round),
    .item_round_select(port_mutant.item_round_select),
    .stall            (port_mutant.stall),
    .lane_advance     (port_mutant.lane_advance),
    .chain_empty      (chain_empty),
    .chain_empty_next (chain_empty_next),
    .out_load         (port_mutant.out_load),
    .out_chain        (port_mutant.out_chain),
    .out_line         (port_mutant.out_line),
    .out_coil         (port_mutant.out_coil),
    .out_point        (port_mutant.out_point),
    .out_last         (port_mutant.out_last),
    .cal_valid        (port_mutant.cal_valid),
    .cal_fresh        (port_mutant.cal_fresh),
    .cal_last         (port_mutant.cal_last),
    .cal_point        (port_mutant.cal_point),
    .cal_done         (cal_done)
  );

  // Reset from the first cycle. Every reset, the first one too, lasts RESET_EDGES
  // clock edges at the least (the top's synchronizer gives two more than the
  // edges at which the pin is low; nothing checks it).
  logic       started = 1'b0;
  logic [2:0] reset_edges = 3'd0;  // edges of the reset just before this cycle, up to 4

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_edges <= rst_n ? 3'd0 : (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
  end

  assign inputs_legal = (started || !rst_n) && (!rst_n || reset_edges == 3'd0 || reset_edges >= 3'(RESET_EDGES));

  assign goal = port_original == port_mutant;

  // Both copies hold the same registers, stage_pair_check aside
  logic same_queue;
  logic same_stages;
  logic same_context;

  always_comb begin
    same_queue = 1'b1;
    for (int entry = 0; entry < 2; entry++) begin
      same_queue = same_queue
                && original.queued[entry] == mutant.queued[entry]
                && original.fetched[entry] == mutant.fetched[entry]
                && original.queue_type[entry] == mutant.queue_type[entry]
                && original.queue_line[entry] == mutant.queue_line[entry]
                && original.queue_slot_lo[entry] == mutant.queue_slot_lo[entry]
                && original.queue_slot_mid[entry] == mutant.queue_slot_mid[entry]
                && original.queue_slot_hi[entry] == mutant.queue_slot_hi[entry]
                && original.queue_hi_zero[entry] == mutant.queue_hi_zero[entry]
                && original.queue_set[entry] == mutant.queue_set[entry]
                && original.queue_fresh[entry] == mutant.queue_fresh[entry];
    end
    same_stages = 1'b1;
    for (int stage = 0; stage < 8; stage++) begin
      same_stages = same_stages
                 && original.stage_valid[stage] == mutant.stage_valid[stage]
                 && original.stage_round[stage] == mutant.stage_round[stage]
                 && original.stage_update[stage] == mutant.stage_update[stage]
                 && original.stage_half[stage] == mutant.stage_half[stage]
                 && original.stage_job_last[stage] == mutant.stage_job_last[stage];
    end
    for (int stage = 0; stage < 5; stage++) begin
      same_stages = same_stages
                 && original.stage_load[stage] == mutant.stage_load[stage]
                 && original.stage_shift[stage] == mutant.stage_shift[stage];
    end
    same_context = 1'b1;
    for (int stage = 0; stage < 7; stage++) begin
      same_context = same_context && original.context_change[stage] == mutant.context_change[stage];
    end
  end

  // stage_pair_check of both copies, bit s for stage s + 1
  logic [4:0] pair_original;
  logic [4:0] pair_mutant;

  always_comb begin
    for (int stage = 0; stage < 5; stage++) begin
      pair_original[stage] = original.stage_pair_check[stage];
      pair_mutant[stage] = mutant.stage_pair_check[stage];
    end
  end

  always_comb begin
    lemmas = '1;
    lemmas[0] = same_queue
             && original.write_index == mutant.write_index
             && original.fetch_index == mutant.fetch_index
             && original.issue_index == mutant.issue_index;
    lemmas[1] = original.window_valid == mutant.window_valid
             && original.window_slot == mutant.window_slot
             && original.window_coil == mutant.window_coil
             && original.window_zero == mutant.window_zero
             && original.window_base == mutant.window_base
             && original.window_extra == mutant.window_extra
             && original.fetch_group == mutant.fetch_group
             && original.fetch_point == mutant.fetch_point
             && original.fetch_outer == mutant.fetch_outer
             && original.fetch_window == mutant.fetch_window
             && original.fetch_phase == mutant.fetch_phase
             && original.fetch_row_mod3 == mutant.fetch_row_mod3
             && original.fetch_row_window == mutant.fetch_row_window;
    lemmas[2] = original.issue_group == mutant.issue_group
             && original.issue_point == mutant.issue_point
             && original.issue_outer == mutant.issue_outer
             && original.issue_inner == mutant.issue_inner
             && original.issue_inner_mod3 == mutant.issue_inner_mod3
             && original.issue_phase == mutant.issue_phase
             && original.issue_half == mutant.issue_half
             && original.issue_row_mod3 == mutant.issue_row_mod3;
    lemmas[3] = original.valid_1 == mutant.valid_1
             && original.item_read == mutant.item_read
             && original.item_use_held == mutant.item_use_held
             && original.item_held_load0 == mutant.item_held_load0
             && original.item_held_load1 == mutant.item_held_load1
             && original.item_acc_enable == mutant.item_acc_enable
             && original.item_round == mutant.item_round
             && original.item_set == mutant.item_set
             && original.item_address == mutant.item_address
             && original.item_target == mutant.item_target
             && original.item_held_select == mutant.item_held_select
             && original.item_acc_swap == mutant.item_acc_swap
             && original.item_round_select == mutant.item_round_select
             && original.item_acc_replace == mutant.item_acc_replace;
    lemmas[4] = same_stages;
    lemmas[5] = same_context
             && original.pending_line == mutant.pending_line
             && original.pending_pair == mutant.pending_pair
             && original.pending_point == mutant.pending_point
             && original.pending_fresh == mutant.pending_fresh
             && original.pending_line_last == mutant.pending_line_last
             && original.context_line == mutant.context_line
             && original.context_pair == mutant.context_pair
             && original.context_point == mutant.context_point
             && original.context_fresh == mutant.context_fresh
             && original.context_line_last == mutant.context_line_last;
    lemmas[6] = original.stall == mutant.stall
             && original.stall_odd == mutant.stall_odd
             && original.phase_odd == mutant.phase_odd
             && original.lane_advance == mutant.lane_advance
             && original.job_done == mutant.job_done;
    // Right after a reset the scheduler does not stall
    lemmas[7] = reset_edges == 3'd0 || !original.stall;
    // Each edge of a reset shifts a zero into the mutant's first stage: after
    // n edges the first n stages hold what the original holds
    for (int stage = 0; stage < 4; stage++) begin
      lemmas[8 + stage] = reset_edges <= 3'(stage) || pair_mutant[stage] == pair_original[stage];
    end
    // Out of reset, after a cycle out of reset, every stage agrees
    lemmas[12] = !started || !rst_n || reset_edges != 3'd0 || pair_mutant == pair_original;
  end

endmodule
