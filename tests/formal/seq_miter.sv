// Sequencer and its mutant on the same inputs

module seq_miter (
  input  logic        clk,
  output logic        inputs_legal,
  output logic        goal,
  output logic [31:0] lemmas
);

  // Free inputs
  logic       rst_n;
  logic       line_req;
  logic [7:0] line_num;
  logic       line_cal;
  logic       line_end;
  logic       line_ok;
  logic       job_ready;
  logic       job_done;
  logic       solve_busy;
  logic       solve_done;
  logic       solve_abort;
  logic       run;
  logic       clear;

  // Outputs of each copy
  typedef struct packed {
    logic       line_grant;
    logic [1:0] line_slot;
    logic       job_valid;
    logic       job_type;
    logic [7:0] job_line;
    logic [1:0] job_slot_lo;
    logic [1:0] job_slot_mid;
    logic [1:0] job_slot_hi;
    logic       job_hi_zero;
    logic       job_set;
    logic       job_fresh;
    logic       solve_start;
    logic       wr_set;
    logic       wr_set_free;
    logic [7:0] status;
    logic       err_seq;
    logic       err_no_triple;
    logic       err_no_weights;
    logic       lines_done_inc;
    logic [7:0] lines_skipped_add;
    logic       solves_done_inc;
    logic       solves_abort_inc;
  } ports_t;

  ports_t port_original;
  ports_t port_mutant;

  kse_seq original (
    .clk               (clk),
    .rst_n             (rst_n),
    .line_req          (line_req),
    .line_num          (line_num),
    .line_cal          (line_cal),
    .line_grant        (port_original.line_grant),
    .line_slot         (port_original.line_slot),
    .line_end          (line_end),
    .line_ok           (line_ok),
    .job_valid         (port_original.job_valid),
    .job_ready         (job_ready),
    .job_type          (port_original.job_type),
    .job_line          (port_original.job_line),
    .job_slot_lo       (port_original.job_slot_lo),
    .job_slot_mid      (port_original.job_slot_mid),
    .job_slot_hi       (port_original.job_slot_hi),
    .job_hi_zero       (port_original.job_hi_zero),
    .job_set           (port_original.job_set),
    .job_fresh         (port_original.job_fresh),
    .job_done          (job_done),
    .solve_start       (port_original.solve_start),
    .wr_set            (port_original.wr_set),
    .wr_set_free       (port_original.wr_set_free),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .solve_abort       (solve_abort),
    .run               (run),
    .clear             (clear),
    .status            (port_original.status),
    .err_seq           (port_original.err_seq),
    .err_no_triple     (port_original.err_no_triple),
    .err_no_weights    (port_original.err_no_weights),
    .lines_done_inc    (port_original.lines_done_inc),
    .lines_skipped_add (port_original.lines_skipped_add),
    .solves_done_inc   (port_original.solves_done_inc),
    .solves_abort_inc  (port_original.solves_abort_inc)
  );

  kse_seq_mutant mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .line_req          (line_req),
    .line_num          (line_num),
    .line_cal          (line_cal),
    .line_grant        (port_mutant.line_grant),
    .line_slot         (port_mutant.line_slot),
    .line_end          (line_end),
    .line_ok           (line_ok),
    .job_valid         (port_mutant.job_valid),
    .job_ready         (job_ready),
    .job_type          (port_mutant.job_type),
    .job_line          (port_mutant.job_line),
    .job_slot_lo       (port_mutant.job_slot_lo),
    .job_slot_mid      (port_mutant.job_slot_mid),
    .job_slot_hi       (port_mutant.job_slot_hi),
    .job_hi_zero       (port_mutant.job_hi_zero),
    .job_set           (port_mutant.job_set),
    .job_fresh         (port_mutant.job_fresh),
    .job_done          (job_done),
    .solve_start       (port_mutant.solve_start),
    .wr_set            (port_mutant.wr_set),
    .wr_set_free       (port_mutant.wr_set_free),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .solve_abort       (solve_abort),
    .run               (run),
    .clear             (clear),
    .status            (port_mutant.status),
    .err_seq           (port_mutant.err_seq),
    .err_no_triple     (port_mutant.err_no_triple),
    .err_no_weights    (port_mutant.err_no_weights),
    .lines_done_inc    (port_mutant.lines_done_inc),
    .lines_skipped_add (port_mutant.lines_skipped_add),
    .solves_done_inc   (port_mutant.solves_done_inc),
    .solves_abort_inc  (port_mutant.solves_abort_inc)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A line ends only while the sequencer loads it (proved in the top by line_rules.sby).
  assign inputs_legal = (started || !rst_n) && !(line_end && !original.loading);

  assign goal = port_original == port_mutant;

  // Both copies hold the same state, and the line plan agrees while a line loads
  logic same_queue;
  logic same_started;

  always_comb begin
    same_queue = 1'b1;
    same_started = 1'b1;
    for (int entry = 0; entry < 4; entry++) begin
      same_queue = same_queue
                && original.queue_kind[entry] == mutant.queue_kind[entry]
                && original.queue_line[entry] == mutant.queue_line[entry]
                && original.queue_lo[entry] == mutant.queue_lo[entry]
                && original.queue_mid[entry] == mutant.queue_mid[entry]
                && original.queue_hi[entry] == mutant.queue_hi[entry]
                && original.queue_hi_zero[entry] == mutant.queue_hi_zero[entry]
                && original.queue_set[entry] == mutant.queue_set[entry]
                && original.queue_known[entry] == mutant.queue_known[entry];
      same_started = same_started
                  && original.started_cal[entry] == mutant.started_cal[entry]
                  && original.started_lo[entry] == mutant.started_lo[entry]
                  && original.started_mid[entry] == mutant.started_mid[entry]
                  && original.started_hi[entry] == mutant.started_hi[entry]
                  && original.started_hi_zero[entry] == mutant.started_hi_zero[entry]
                  && original.started_set[entry] == mutant.started_set[entry]
                  && original.slot_refs[entry] == mutant.slot_refs[entry];
    end
  end

  always_comb begin
    lemmas = '1;
    lemmas[0] = original.loading == mutant.loading
             && original.cur_line == mutant.cur_line
             && original.cur_cal == mutant.cur_cal
             && original.cur_slot == mutant.cur_slot
             && original.slot_loading == mutant.slot_loading;
    lemmas[1] = original.newest_valid == mutant.newest_valid
             && original.newest_line == mutant.newest_line
             && original.newest_cal == mutant.newest_cal
             && original.newest_slot == mutant.newest_slot
             && original.second_valid == mutant.second_valid
             && original.second_line == mutant.second_line
             && original.second_cal == mutant.second_cal
             && original.second_slot == mutant.second_slot
             && original.cal_open == mutant.cal_open;
    lemmas[2] = original.seq_drop == mutant.seq_drop
             && original.missing_planned == mutant.missing_planned
             && original.gap_planned == mutant.gap_planned
             && original.triple_planned == mutant.triple_planned
             && original.closing_planned == mutant.closing_planned
             && original.frame_skip_planned == mutant.frame_skip_planned
             && original.gap_count == mutant.gap_count;
    lemmas[3] = !original.loading || original.last_planned == mutant.last_planned;
    lemmas[4] = same_queue
             && original.queue_head == mutant.queue_head
             && original.queue_tail == mutant.queue_tail
             && original.queue_count == mutant.queue_count
             && original.queue_cal == mutant.queue_cal
             && original.queue_solve == mutant.queue_solve;
    lemmas[5] = same_started
             && original.started_head == mutant.started_head
             && original.started_tail == mutant.started_tail
             && original.started_count == mutant.started_count
             && original.started_cal_count == mutant.started_cal_count;
    lemmas[6] = original.set_jobs[0] == mutant.set_jobs[0]
             && original.set_jobs[1] == mutant.set_jobs[1]
             && original.set_valid == mutant.set_valid
             && original.frame_set == mutant.frame_set
             && original.waiting == mutant.waiting
             && original.fresh == mutant.fresh
             && original.has_triple == mutant.has_triple;
  end

endmodule
