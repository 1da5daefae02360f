// Sequencer: line bookkeeping, window slots, job queue and weight sets.
// A line's first beat gets a slot and fixes the set of a new frame; when the line has loaded,
// its number against the previous line decides which synthesis, calibration and solve jobs
// are queued and which missing lines are skipped. Jobs leave the queue in order, and started
// jobs wait in a second list until the lanes report them done, which frees their slots.
// A missing line queued while no set is valid but a solve is coming takes its set when it
// starts, or is skipped at the head of the queue if that solve aborts.

module kse_seq (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       line_req,
  input  logic [7:0] line_num,
  input  logic       line_cal,
  output logic       line_grant,
  output logic [1:0] line_slot,
  input  logic       line_end,
  input  logic       line_ok,

  output logic       job_valid,
  input  logic       job_ready,
  output logic       job_type,
  output logic [7:0] job_line,
  output logic [1:0] job_slot_lo,
  output logic [1:0] job_slot_mid,
  output logic [1:0] job_slot_hi,
  output logic       job_hi_zero,
  output logic       job_set,
  output logic       job_fresh,
  input  logic       job_done,

  output logic       solve_start,
  output logic       wr_set,
  output logic       wr_set_free,
  input  logic       solve_busy,
  input  logic       solve_done,
  input  logic       solve_abort,

  input  logic       run,
  input  logic       clear,
  output logic [7:0] status,
  output logic       err_seq,
  output logic       err_no_triple,
  output logic       err_no_weights,
  output logic       lines_done_inc,
  output logic [7:0] lines_skipped_add,
  output logic       solves_done_inc,
  output logic       solves_abort_inc
);

  localparam logic [1:0] KIND_SYNTH = 2'd0;
  localparam logic [1:0] KIND_CAL = 2'd1;
  localparam logic [1:0] KIND_SOLVE = 2'd2;

  localparam int QUEUE = 4;
  localparam int STARTED = 4;

  // Line being loaded
  logic       loading;
  logic [7:0] cur_line;
  logic       cur_cal;
  logic [1:0] cur_slot;

  // Slots
  logic [3:0] slot_loading;
  logic [1:0] slot_refs [4];
  logic [3:0] slot_held;
  logic [3:0] slot_free;
  logic       any_free;
  logic [1:0] first_free;

  // Newest and second newest lines that loaded
  logic       newest_valid;
  logic [7:0] newest_line;
  logic       newest_cal;
  logic [1:0] newest_slot;
  logic       second_valid;
  logic [7:0] second_line;
  logic       second_cal;
  logic [1:0] second_slot;
  logic       second_hold;

  // Job queue
  logic [1:0] queue_kind [QUEUE];
  logic [7:0] queue_line [QUEUE];
  logic [1:0] queue_lo [QUEUE];
  logic [1:0] queue_mid [QUEUE];
  logic [1:0] queue_hi [QUEUE];
  logic       queue_hi_zero [QUEUE];
  logic       queue_set [QUEUE];
  logic       queue_known [QUEUE];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] queue_cal;
  logic [2:0] queue_solve;

  // Started jobs, in start order
  logic       started_cal [STARTED];
  logic [1:0] started_lo [STARTED];
  logic [1:0] started_mid [STARTED];
  logic [1:0] started_hi [STARTED];
  logic       started_hi_zero [STARTED];
  logic       started_set [STARTED];
  logic [1:0] started_head;
  logic [1:0] started_tail;
  logic [2:0] started_count;
  logic [2:0] started_cal_count;

  // Weight sets and calibration
  logic [1:0] set_valid;
  logic       any_valid;
  logic       frame_set;
  logic       waiting;
  logic       waiting_now;
  logic [2:0] set_jobs [2];
  logic       fresh;
  logic       has_triple;
  logic       cal_open;
  logic       solver_active;

  // Grant
  logic       new_frame;
  logic       wait_solve;
  logic [2:0] room_needed;
  logic       grant_now;

  // Head of the queue
  logic       head_present;
  logic [1:0] head_kind;
  logic       solve_now;
  logic       abort_now;
  logic       job_start;
  logic       head_pop;
  logic       head_unknown;
  logic       head_drop;
  logic       head_set;

  // Decisions when a line has loaded, prepared at its first beat
  logic [8:0] q;
  logic [8:0] p;
  logic       plan_drop;
  logic       plan_missing;
  logic       plan_gap;
  logic       plan_triple;
  logic       plan_closing;
  logic       plan_last;
  logic       plan_frame_skip;
  logic [7:0] plan_gap_count;
  logic       seq_drop;
  logic       accepted;
  logic       in_frame;
  logic       missing_planned;
  logic       gap_planned;
  logic       triple_planned;
  logic       closing_planned;
  logic       last_planned;
  logic       frame_skip_planned;
  logic       missing;
  logic       triple;
  logic       closing;
  logic       last_line;
  logic       gap;
  logic       frame_skip;
  logic       push_missing;
  logic       push_triple;
  logic       push_solve;
  logic       push_last;
  logic       solve_coming;
  logic       skip_missing;
  logic       skip_last;
  logic [1:0] push_count;
  logic [7:0] gap_count;
  logic [7:0] skipped;

  logic [1:0] slot_add [4];
  logic [1:0] slot_sub [4];
  logic [1:0] set_add [2];
  logic       set_sub [2];

  assign any_valid = |set_valid;
  assign solver_active = solve_busy || solve_start;

  // Slots
  assign second_hold = second_valid && second_cal && newest_valid && newest_cal && (newest_line == (second_line + 8'd1));

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot_held[s] = slot_loading[s] || (newest_valid && (newest_slot == 2'(s))) || (second_hold && (second_slot == 2'(s))) || (slot_refs[s] != 2'd0);
    assign slot_free[s] = !slot_held[s];
  end

  assign any_free = |slot_free;

  always_comb begin
    first_free = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_free[s]) begin
        first_free = 2'(s);
      end
    end
  end

  // First beat: slot, set of a new frame, and the wait for a first solve
  assign new_frame = !in_frame;
  assign wait_solve = !any_valid && ((queue_solve != 3'd0) || solver_active);
  // A line queues at most one job of its own, a solve marker when it closes calibration, and line 255
  assign room_needed = 3'd1 + 3'(!line_cal && newest_valid && newest_cal) + 3'(!line_cal && (line_num == 8'd254));
  assign grant_now = line_req && !line_grant && !loading && run && any_free && !wait_solve && ((queue_count + room_needed) <= 3'(QUEUE));
  assign waiting_now = waiting || (solve_done && any_valid);

  // Line numbers are compared at the first beat: the newest lines cannot change before this
  // line has loaded, and the load then only applies the plan
  assign q = {1'b0, line_num};
  assign p = {1'b0, newest_line};
  assign in_frame = newest_valid && (q > p);
  assign plan_drop = (line_num[0] && !line_cal) || ((line_num == 8'd255) && newest_valid && (newest_line == 8'd254) && !newest_cal);
  assign plan_missing = in_frame && (q == p + 9'd2) && !p[0];
  assign plan_gap = in_frame && ((q > p + 9'd2) || ((q == p + 9'd2) && p[0]));
  assign plan_triple = line_cal && in_frame && newest_cal && (q == p + 9'd1) && second_valid && second_cal && ({1'b0, second_line} + 9'd2 == q);
  assign plan_closing = !line_cal && newest_valid && newest_cal;
  assign plan_last = !line_cal && (line_num == 8'd254);
  assign plan_frame_skip = newest_valid && (q <= p) && !p[0] && ((p < 9'd254) || ((p == 9'd254) && newest_cal));

  // Odd lines strictly between p and q
  assign plan_gap_count = 8'(line_num[7:1]) - 8'((p + 9'd1) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_drop <= 1'b0;
      missing_planned <= 1'b0;
      gap_planned <= 1'b0;
      triple_planned <= 1'b0;
      closing_planned <= 1'b0;
      last_planned <= 1'b0;
      frame_skip_planned <= 1'b0;
      gap_count <= '0;
    end else if (grant_now) begin
      seq_drop <= plan_drop;
      missing_planned <= plan_missing;
      gap_planned <= plan_gap;
      triple_planned <= plan_triple;
      closing_planned <= plan_closing;
      last_planned <= plan_last;
      frame_skip_planned <= plan_frame_skip;
      gap_count <= plan_gap_count;
    end
  end

  // Line loaded
  assign accepted = line_end && line_ok && !seq_drop;
  assign missing = accepted && missing_planned;
  assign gap = accepted && gap_planned;
  assign triple = accepted && triple_planned;
  assign closing = accepted && closing_planned;
  assign last_line = accepted && last_planned;
  assign frame_skip = accepted && frame_skip_planned;

  // Without a valid set, a missing line waits for a solve that is queued or running
  assign solve_coming = closing || (queue_solve != 3'd0) || solver_active || solve_done;
  assign push_missing = missing && (any_valid || solve_coming);
  assign push_triple = triple;
  assign push_solve = closing;
  assign push_last = last_line && (any_valid || solve_coming);
  assign skip_missing = missing && !push_missing;
  assign skip_last = last_line && !push_last;
  assign push_count = 2'(push_missing) + 2'(push_triple) + 2'(push_solve) + 2'(push_last);

  assign skipped = (gap ? gap_count : 8'd0) + 8'(skip_missing) + 8'(skip_last) + 8'(frame_skip) + 8'(head_drop);

  // Head of the queue
  assign head_present = (queue_count != 3'd0);
  assign head_kind = queue_kind[queue_head];
  assign abort_now = head_present && (head_kind == KIND_SOLVE) && run && !has_triple && !solve_abort;
  assign solve_now = head_present && (head_kind == KIND_SOLVE) && run && has_triple && (started_cal_count == 3'd0) && !solver_active;
  assign head_unknown = (head_kind == KIND_SYNTH) && !queue_known[queue_head] && !any_valid;
  assign head_drop = head_present && head_unknown && run && (queue_solve == 3'd0) && !solver_active && !solve_done;
  assign head_set = queue_known[queue_head] ? queue_set[queue_head] : frame_set;
  assign job_valid = head_present && (head_kind != KIND_SOLVE) && !head_unknown && run && ((head_kind == KIND_SYNTH) || !solver_active) && (started_count < 3'(STARTED));
  assign job_start = job_valid && job_ready;
  assign head_pop = job_start || abort_now || solve_now || head_drop;

  assign job_type = (head_kind == KIND_CAL);
  assign job_line = queue_line[queue_head];
  assign job_slot_lo = queue_lo[queue_head];
  assign job_slot_mid = queue_mid[queue_head];
  assign job_slot_hi = queue_hi[queue_head];
  assign job_hi_zero = queue_hi_zero[queue_head];
  assign job_set = head_set;
  assign job_fresh = fresh || clear;

  // Line being loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_grant <= 1'b0;
      line_slot <= '0;
      loading <= 1'b0;
      cur_line <= '0;
      cur_cal <= 1'b0;
      cur_slot <= '0;
      slot_loading <= '0;
    end else begin
      line_grant <= grant_now;
      if (grant_now) begin
        line_slot <= first_free;
        loading <= 1'b1;
        cur_line <= line_num;
        cur_cal <= line_cal;
        cur_slot <= first_free;
        slot_loading[first_free] <= 1'b1;
      end else if (line_end) begin
        loading <= 1'b0;
        slot_loading[cur_slot] <= 1'b0;
      end
    end
  end

  // Newest lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest_line <= '0;
      newest_cal <= 1'b0;
      newest_slot <= '0;
      second_valid <= 1'b0;
      second_line <= '0;
      second_cal <= 1'b0;
      second_slot <= '0;
      cal_open <= 1'b0;
    end else if (accepted) begin
      newest_valid <= 1'b1;
      newest_line <= cur_line;
      newest_cal <= cur_cal;
      newest_slot <= cur_slot;
      second_valid <= newest_valid;
      second_line <= newest_line;
      second_cal <= newest_cal;
      second_slot <= newest_slot;
      cal_open <= cur_cal;
    end
  end

  // Slot references: each queued or started job counts once on every line it reads
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_add[s] = 2'd0;
      if (push_missing && (newest_slot == 2'(s))) begin
        slot_add[s] = slot_add[s] + 2'd1;
      end
      if (push_missing && (cur_slot == 2'(s))) begin
        slot_add[s] = slot_add[s] + 2'd1;
      end
      if (push_triple && ((second_slot == 2'(s)) || (newest_slot == 2'(s)) || (cur_slot == 2'(s)))) begin
        slot_add[s] = slot_add[s] + 2'd1;
      end
      if (push_last && (cur_slot == 2'(s))) begin
        slot_add[s] = slot_add[s] + 2'd1;
      end
      slot_sub[s] = 2'(job_done && ((started_lo[started_head] == 2'(s)) || (started_cal[started_head] && (started_mid[started_head] == 2'(s))) || (!started_hi_zero[started_head] && (started_hi[started_head] == 2'(s)))));
      slot_sub[s] = slot_sub[s] + 2'(head_drop && ((queue_lo[queue_head] == 2'(s)) || (!queue_hi_zero[queue_head] && (queue_hi[queue_head] == 2'(s)))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_refs[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        slot_refs[s] <= slot_refs[s] + slot_add[s] - slot_sub[s];
      end
    end
  end

  // Queue: a closing line's solve marker goes ahead of the missing line below it
  always_ff @(posedge clk) begin
    logic [1:0] position;
    position = queue_tail;
    if (push_solve) begin
      queue_kind[position] <= KIND_SOLVE;
      queue_line[position] <= cur_line;
      queue_lo[position] <= cur_slot;
      queue_mid[position] <= cur_slot;
      queue_hi[position] <= cur_slot;
      queue_hi_zero[position] <= 1'b0;
      queue_set[position] <= frame_set;
      queue_known[position] <= 1'b1;
      position = position + 2'd1;
    end
    if (push_missing) begin
      queue_kind[position] <= KIND_SYNTH;
      queue_line[position] <= newest_line + 8'd1;
      queue_lo[position] <= newest_slot;
      queue_mid[position] <= newest_slot;
      queue_hi[position] <= cur_slot;
      queue_hi_zero[position] <= 1'b0;
      queue_set[position] <= frame_set;
      queue_known[position] <= any_valid;
      position = position + 2'd1;
    end
    if (push_triple) begin
      queue_kind[position] <= KIND_CAL;
      queue_line[position] <= newest_line;
      queue_lo[position] <= second_slot;
      queue_mid[position] <= newest_slot;
      queue_hi[position] <= cur_slot;
      queue_hi_zero[position] <= 1'b0;
      queue_set[position] <= frame_set;
      queue_known[position] <= 1'b1;
      position = position + 2'd1;
    end
    if (push_last) begin
      queue_kind[position] <= KIND_SYNTH;
      queue_line[position] <= 8'd255;
      queue_lo[position] <= cur_slot;
      queue_mid[position] <= cur_slot;
      queue_hi[position] <= cur_slot;
      queue_hi_zero[position] <= 1'b1;
      queue_set[position] <= frame_set;
      queue_known[position] <= any_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_cal <= '0;
      queue_solve <= '0;
    end else begin
      queue_tail <= queue_tail + push_count;
      queue_head <= queue_head + 2'(head_pop);
      queue_count <= queue_count + 3'(push_count) - 3'(head_pop);
      queue_cal <= queue_cal + 3'(push_triple) - 3'(job_start && (head_kind == KIND_CAL));
      queue_solve <= queue_solve + 3'(push_solve) - 3'(abort_now || solve_now);
    end
  end

  // Started jobs
  always_ff @(posedge clk) begin
    if (job_start) begin
      started_cal[started_tail] <= (head_kind == KIND_CAL);
      started_lo[started_tail] <= queue_lo[queue_head];
      started_mid[started_tail] <= queue_mid[queue_head];
      started_hi[started_tail] <= queue_hi[queue_head];
      started_hi_zero[started_tail] <= queue_hi_zero[queue_head];
      started_set[started_tail] <= head_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_head <= '0;
      started_tail <= '0;
      started_count <= '0;
      started_cal_count <= '0;
    end else begin
      started_tail <= started_tail + 2'(job_start);
      started_head <= started_head + 2'(job_done);
      started_count <= started_count + 3'(job_start) - 3'(job_done);
      started_cal_count <= started_cal_count + 3'(job_start && (head_kind == KIND_CAL)) - 3'(job_done && started_cal[started_head]);
    end
  end

  // Synthesis jobs of each set, queued or started
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_add[set] = 2'(push_missing && any_valid && (frame_set == 1'(set))) + 2'(push_last && any_valid && (frame_set == 1'(set)));
      set_add[set] = set_add[set] + 2'(job_start && (head_kind == KIND_SYNTH) && !queue_known[queue_head] && (frame_set == 1'(set)));
      set_sub[set] = job_done && !started_cal[started_head] && (started_set[started_head] == 1'(set));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_jobs[0] <= '0;
      set_jobs[1] <= '0;
    end else begin
      set_jobs[0] <= set_jobs[0] + 3'(set_add[0]) - 3'(set_sub[0]);
      set_jobs[1] <= set_jobs[1] + 3'(set_add[1]) - 3'(set_sub[1]);
    end
  end

  // The first set after reset goes to set 0, the nominal set of the frame in progress
  assign wr_set = any_valid ? !frame_set : 1'b0;
  assign wr_set_free = (set_jobs[wr_set] == 3'd0);

  // Weight sets: a completed solve waits for the next frame unless no set is valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= '0;
      frame_set <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (solve_done) begin
        set_valid[wr_set] <= 1'b1;
      end
      // A waiting set that a running solve may be rewriting is left to the next frame
      if (grant_now && new_frame && waiting_now && !solver_active) begin
        frame_set <= !frame_set;
        waiting <= 1'b0;
      end else if (solve_done && !any_valid) begin
        frame_set <= wr_set;
      end else if (solve_done) begin
        waiting <= 1'b1;
      end
    end
  end

  // Store state: a started solve consumes the store, so the next triple starts fresh
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      has_triple <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      solve_start <= solve_now;
      if (clear || solve_now || solve_done || solve_abort) begin
        fresh <= 1'b1;
      end
      if (clear || solve_now) begin
        has_triple <= 1'b0;
      end
      if (job_start && (head_kind == KIND_CAL)) begin
        fresh <= 1'b0;
        has_triple <= 1'b1;
      end
    end
  end

  // Errors and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_seq <= 1'b0;
      err_no_triple <= 1'b0;
      err_no_weights <= 1'b0;
      lines_done_inc <= 1'b0;
      lines_skipped_add <= '0;
      solves_done_inc <= 1'b0;
      solves_abort_inc <= 1'b0;
    end else begin
      err_seq <= (line_end && line_ok && seq_drop) || gap;
      err_no_triple <= abort_now;
      err_no_weights <= skip_missing || skip_last || head_drop;
      lines_done_inc <= job_done && !started_cal[started_head];
      lines_skipped_add <= skipped;
      solves_done_inc <= solve_done;
      solves_abort_inc <= solve_abort || abort_now;
    end
  end

  // STATUS[7:0]
  assign status[0] = loading || (queue_count != 3'd0) || (started_count != 3'd0) || solver_active;
  assign status[1] = cal_open || (queue_cal != 3'd0) || (started_cal_count != 3'd0);
  assign status[2] = solver_active;
  assign status[3] = set_valid[0];
  assign status[4] = set_valid[1];
  assign status[5] = frame_set;
  assign status[6] = waiting;
  assign status[7] = !any_valid;

  // Rules of the bookkeeping
  assert property (@(posedge clk) disable iff (!rst_n) !(line_end && !loading))
    else $error("line ended with no line loading");
  assert property (@(posedge clk) disable iff (!rst_n) !(job_done && (started_count == 3'd0)))
    else $error("job done with no job started");
  assert property (@(posedge clk) disable iff (!rst_n) (queue_count + 3'(push_count) - 3'(head_pop)) <= 3'(QUEUE))
    else $error("job queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(grant_now && slot_held[first_free]))
    else $error("slot granted while held");
  assert property (@(posedge clk) disable iff (!rst_n) !(job_valid && (slot_loading[job_slot_lo] || (!job_hi_zero && slot_loading[job_slot_hi]) || (job_type && slot_loading[job_slot_mid]))))
    else $error("job offered before its lines loaded");
  assert property (@(posedge clk) disable iff (!rst_n) !(job_valid && (slot_refs[job_slot_lo] == 2'd0)))
    else $error("job offered on a free slot");

  for (genvar s = 0; s < 4; s++) begin : g_refs_check
    assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, slot_refs[s]} + {1'b0, slot_add[s]}) >= {1'b0, slot_sub[s]})
      else $error("slot reference count underflow");
    assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, slot_refs[s]} + {1'b0, slot_add[s]} - {1'b0, slot_sub[s]}) <= 3'd3)
      else $error("slot reference count overflow");
  end

endmodule
