// Engine schedule: runs the jobs that the sequencer starts.
// Two sequencers walk the same loops of a job. The fetch side hands windows to
// the aligner as far ahead as its entries allow, and the issue side sends one
// item a cycle down an eight-stage pipeline: weight read (stages 2 to 4),
// lane operands (5), multiply (6), accumulate (7), rounding or calibration
// product (8). The whole pipeline stalls together when the item in stage 5
// needs a window that has not arrived, or when the item in stage 8 must load a
// result chain that the output has not emptied yet. Every stall lasts an even
// number of cycles and calibration steps start on even cycles, so the row
// parity of the store updates alternates every cycle.

module kse_sched #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  // jobs
  input  logic              job_valid,
  output logic              job_ready,
  input  logic              job_type,
  input  logic [7:0]        job_line,
  input  logic [1:0]        job_slot_lo,
  input  logic [1:0]        job_slot_mid,
  input  logic [1:0]        job_slot_hi,
  input  logic              job_hi_zero,
  input  logic              job_set,
  input  logic              job_fresh,
  output logic              job_done,

  // windows to the aligner
  output logic              window_valid,
  input  logic              window_ready,
  output logic [1:0]        window_slot,
  output logic [2:0]        window_coil,
  output logic              window_zero,
  output logic signed [9:0] window_base,
  output logic [1:0]        window_extra,
  input  logic              head_ready,
  input  logic              next_ready,
  input  logic              head_ready_next,
  input  logic              next_ready_next,

  // stage 5 sample actions
  output logic              x_load,
  output logic              x_shift,

  // stage 1 item to the broadcast
  output logic              item_read,
  output logic              item_set,
  output logic [8:0]        item_address,
  output logic [2:0]        item_target,
  output logic              item_use_held,
  output logic              item_held_select,
  output logic              item_held_load0,
  output logic              item_held_load1,
  output logic              item_acc_enable,
  output logic              item_acc_swap,
  output logic              item_acc_replace,
  output logic              item_round,
  output logic              item_round_select,

  // pipeline control
  output logic              stall,
  output logic              lane_advance,

  // stage 8 results to the output
  input  logic [1:0]        chain_empty,
  input  logic [1:0]        chain_empty_next,
  output logic              out_load,
  output logic              out_chain,
  output logic [7:0]        out_line,
  output logic [2:0]        out_coil,
  output logic [7:0]        out_point,
  output logic              out_last,

  // stage 8 products to the calibration
  output logic              cal_valid,
  output logic              cal_fresh,
  output logic              cal_last,
  output logic [7:0]        cal_point,
  input  logic              cal_done
);

  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  localparam logic SYNTHESIS = 1'b0;
  localparam logic CALIBRATION = 1'b1;

  // Job queue of two: the issue side runs the older job, the fetch side may
  // already have moved to the younger one
  logic       queued [1:0];
  logic       fetched [1:0];
  logic       queue_type [1:0];
  logic [7:0] queue_line [1:0];
  logic [1:0] queue_slot_lo [1:0];
  logic [1:0] queue_slot_mid [1:0];
  logic [1:0] queue_slot_hi [1:0];
  logic       queue_hi_zero [1:0];
  logic       queue_set [1:0];
  logic       queue_fresh [1:0];
  logic       write_index;
  logic       fetch_index;
  logic       issue_index;

  logic       job_accept;
  logic       fetch_active;
  logic       fetch_end;
  logic       issue_active;
  logic       issue_end;

  // A triple is taken only when it can start at once, so that its fresh flag
  // belongs to the cycle in which it starts
  assign job_ready = !queued[write_index] && !(job_type == CALIBRATION && (queued[0] || queued[1]));
  assign job_accept = job_valid && job_ready;
  assign fetch_active = queued[fetch_index] && !fetched[fetch_index];
  assign issue_active = queued[issue_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        queued[index] <= 1'b0;
        fetched[index] <= 1'b0;
      end
      write_index <= 1'b0;
      fetch_index <= 1'b0;
      issue_index <= 1'b0;
    end else begin
      if (job_accept) begin
        queued[write_index] <= 1'b1;
        fetched[write_index] <= 1'b0;
        write_index <= !write_index;
      end
      if (fetch_end) begin
        fetched[fetch_index] <= 1'b1;
        fetch_index <= !fetch_index;
      end
      if (issue_end) begin
        queued[issue_index] <= 1'b0;
        issue_index <= !issue_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      queue_type[write_index] <= job_type;
      queue_line[write_index] <= job_line;
      queue_slot_lo[write_index] <= job_slot_lo;
      queue_slot_mid[write_index] <= job_slot_mid;
      queue_slot_hi[write_index] <= job_slot_hi;
      queue_hi_zero[write_index] <= job_hi_zero;
      queue_set[write_index] <= job_set;
      queue_fresh[write_index] <= job_fresh;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) issue_end |-> fetched[issue_index])
    else $error("job issued past its windows");

  // Fetch side
  localparam logic [1:0] FETCH_FIRST = 2'd0;
  localparam logic [1:0] FETCH_SECOND = 2'd1;
  localparam logic [1:0] FETCH_STREAM = 2'd2;
  localparam logic [1:0] FETCH_TARGETS = 2'd3;

  logic [GROUP_BITS-1:0] fetch_group;
  logic [8:0]            fetch_point;
  logic [4:0]            fetch_outer;
  logic [3:0]            fetch_window;
  logic [1:0]            fetch_phase;
  logic [1:0]            fetch_row_mod3;
  logic [3:0]            fetch_row_window;

  logic                  fetch_type;
  logic                  fetch_take;
  logic                  fetch_last_group;
  logic                  fetch_last_window;
  logic [3:0]            stream_last;
  logic [1:0]            stream_extra;
  logic [3:0]            window_number;
  logic                  use_mid;
  logic [2:0]            target_coil;
  logic [1:0]            start_offset;
  logic [1:0]            next_extra;
  logic [1:0]            next_phase;

  assign fetch_type = queue_type[fetch_index];
  assign fetch_take = fetch_active && (!window_valid || window_ready);
  assign fetch_last_group = fetch_group == GROUP_BITS'(GROUPS - 1);

  // Last window of the stream of row pair i = 2 x outer is (i + 1) div 3
  assign stream_last = (fetch_row_mod3 == 2'd2) ? fetch_row_window + 4'd1 : fetch_row_window;
  assign stream_extra = (fetch_row_mod3 == 2'd2) ? 2'd0 : fetch_row_mod3 + 2'd1;

  always_comb begin
    window_number = fetch_window;
    use_mid = 1'b0;
    target_coil = 3'd0;
    start_offset = 2'd0;
    next_extra = 2'd2;
    next_phase = fetch_phase;
    fetch_last_window = 1'b0;
    if (fetch_type == SYNTHESIS) begin
      fetch_last_window = fetch_window == 4'd15;
    end else begin
      case (fetch_phase)
        FETCH_FIRST: begin
          window_number = fetch_row_window;
          start_offset = fetch_row_mod3;
          next_extra = (fetch_row_mod3 == 2'd2) ? 2'd0 : 2'd1;
          next_phase = (fetch_row_mod3 == 2'd2) ? FETCH_SECOND : FETCH_STREAM;
        end
        FETCH_SECOND: begin
          window_number = fetch_row_window + 4'd1;
          next_extra = 2'd0;
          next_phase = FETCH_STREAM;
        end
        FETCH_STREAM: begin
          next_extra = (fetch_window == stream_last) ? stream_extra : 2'd2;
          next_phase = (fetch_window == stream_last) ? FETCH_TARGETS : FETCH_STREAM;
        end
        default: begin
          use_mid = 1'b1;
          target_coil = fetch_window[2:0];
          start_offset = 2'd1;
          next_extra = 2'd0;
          fetch_last_window = fetch_window == 4'd7;
        end
      endcase
    end
  end

  assign fetch_end = fetch_take && fetch_last_window && fetch_last_group
                     && (fetch_type == SYNTHESIS ? fetch_outer[1:0] == 2'd3 : fetch_outer == 5'd23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (fetch_take) begin
      window_valid <= 1'b1;
    end else if (window_ready) begin
      window_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      window_slot <= use_mid ? queue_slot_mid[fetch_index]
                   : window_number[3] ? queue_slot_hi[fetch_index]
                   : queue_slot_lo[fetch_index];
      window_coil <= use_mid ? target_coil : window_number[2:0];
      window_zero <= !use_mid && window_number[3] && queue_hi_zero[fetch_index];
      window_base <= $signed({1'b0, fetch_point}) - 10'sd1 + $signed({8'd0, start_offset});
      window_extra <= next_extra;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_group <= '0;
      fetch_point <= 9'd0;
      fetch_outer <= 5'd0;
      fetch_window <= 4'd0;
      fetch_phase <= FETCH_FIRST;
      fetch_row_mod3 <= 2'd0;
      fetch_row_window <= 4'd0;
    end else if (fetch_take) begin
      if (fetch_last_window) begin
        fetch_window <= 4'd0;
        fetch_phase <= FETCH_FIRST;
        if (fetch_type == SYNTHESIS ? fetch_outer[1:0] != 2'd3 : fetch_outer != 5'd23) begin
          fetch_outer <= fetch_outer + 5'd1;
          fetch_row_window <= fetch_row_window + ((fetch_row_mod3 != 2'd0) ? 4'd1 : 4'd0);
          fetch_row_mod3 <= (fetch_row_mod3 == 2'd0) ? 2'd2 : fetch_row_mod3 - 2'd1;
        end else begin
          fetch_outer <= 5'd0;
          fetch_row_window <= 4'd0;
          fetch_row_mod3 <= 2'd0;
          if (!fetch_last_group) begin
            fetch_group <= fetch_group + 1'b1;
            fetch_point <= fetch_point + 9'(LANES);
          end else begin
            fetch_group <= '0;
            fetch_point <= 9'd0;
          end
        end
      end else if (next_phase != fetch_phase) begin
        fetch_phase <= next_phase;
        fetch_window <= 4'd0;
      end else begin
        fetch_window <= fetch_window + 4'd1;
      end
    end
  end

  // Issue side
  localparam logic [1:0] ISSUE_HELD = 2'd0;
  localparam logic [1:0] ISSUE_COLUMNS = 2'd1;
  localparam logic [1:0] ISSUE_TARGETS = 2'd2;

  logic [GROUP_BITS-1:0] issue_group;
  logic [8:0]            issue_point;
  logic [4:0]            issue_outer;
  logic [5:0]            issue_inner;
  logic [1:0]            issue_inner_mod3;
  logic [1:0]            issue_phase;
  logic                  issue_half;
  logic [1:0]            issue_row_mod3;
  logic                  phase_odd;

  logic                  issue_type;
  logic                  issue_go;
  logic                  issue_last_group;
  logic                  inner_end;
  logic                  outer_end;
  logic [5:0]            row_last;

  assign issue_type = queue_type[issue_index];
  assign issue_last_group = issue_group == GROUP_BITS'(GROUPS - 1);
  assign row_last = {issue_outer, 1'b1};

  // Calibration steps start on even cycles
  assign issue_go = issue_active && !stall && !(issue_type == CALIBRATION && !issue_half && phase_odd);

  assign inner_end = issue_half && (issue_type == SYNTHESIS ? issue_inner == 6'd47
                                                             : issue_phase == ISSUE_TARGETS && issue_inner == 6'd7);

  assign outer_end = inner_end && (issue_type == SYNTHESIS ? issue_outer[1:0] == 2'd3 : issue_outer == 5'd23);
  assign issue_end = issue_go && outer_end && issue_last_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_group <= '0;
      issue_point <= 9'd0;
      issue_outer <= 5'd0;
      issue_inner <= 6'd0;
      issue_inner_mod3 <= 2'd0;
      issue_phase <= ISSUE_HELD;
      issue_half <= 1'b0;
      issue_row_mod3 <= 2'd0;
    end else if (issue_go) begin
      issue_half <= !issue_half;
      if (issue_half) begin
        if (issue_type == SYNTHESIS) begin
          issue_inner <= inner_end ? 6'd0 : issue_inner + 6'd1;
          issue_inner_mod3 <= (inner_end || issue_inner_mod3 == 2'd2) ? 2'd0 : issue_inner_mod3 + 2'd1;
        end else begin
          case (issue_phase)
            ISSUE_HELD: begin
              issue_phase <= ISSUE_COLUMNS;
              issue_inner <= 6'd0;
              issue_inner_mod3 <= 2'd0;
            end
            ISSUE_COLUMNS: begin
              if (issue_inner == row_last) begin
                issue_phase <= ISSUE_TARGETS;
                issue_inner <= 6'd0;
              end else begin
                issue_inner <= issue_inner + 6'd1;
                issue_inner_mod3 <= (issue_inner_mod3 == 2'd2) ? 2'd0 : issue_inner_mod3 + 2'd1;
              end
            end
            default: begin
              issue_inner <= inner_end ? 6'd0 : issue_inner + 6'd1;
              issue_inner_mod3 <= 2'd0;
              if (inner_end) begin
                issue_phase <= ISSUE_HELD;
              end
            end
          endcase
        end

        if (inner_end) begin
          if (!outer_end) begin
            issue_outer <= issue_outer + 5'd1;
            issue_row_mod3 <= (issue_row_mod3 == 2'd0) ? 2'd2 : issue_row_mod3 - 2'd1;
          end else begin
            issue_outer <= 5'd0;
            issue_row_mod3 <= 2'd0;
            if (!issue_last_group) begin
              issue_group <= issue_group + 1'b1;
              issue_point <= issue_point + 9'(LANES);
            end else begin
              issue_group <= '0;
              issue_point <= 9'd0;
            end
          end
        end
      end
    end
  end

  // Item of this cycle
  logic       next_load;
  logic       next_shift;
  logic       next_pair_check;
  logic       next_update;
  logic       next_use_held;
  logic [2:0] next_target;
  logic [8:0] next_address;

  assign next_target = {issue_outer[1:0], issue_half};
  assign next_address = 9'({next_target, 5'd0}) + 9'({next_target, 4'd0}) + 9'(issue_inner);

  always_comb begin
    next_load = 1'b0;
    next_shift = 1'b0;
    next_pair_check = 1'b0;
    next_update = 1'b0;
    next_use_held = 1'b0;
    if (issue_type == SYNTHESIS) begin
      next_load = !issue_half && issue_inner_mod3 == 2'd0;
      next_shift = !issue_half && issue_inner_mod3 != 2'd0;
    end else begin
      case (issue_phase)
        ISSUE_HELD: begin
          next_load = !issue_half || issue_row_mod3 == 2'd2;
          next_shift = issue_half && issue_row_mod3 != 2'd2;
          next_pair_check = !issue_half && issue_row_mod3 == 2'd2;
        end
        ISSUE_COLUMNS: begin
          next_load = !issue_half && issue_inner_mod3 == 2'd0;
          next_shift = !issue_half && issue_inner_mod3 != 2'd0;
          next_update = issue_half || issue_inner != row_last;
          next_use_held = 1'b1;
        end
        default: begin
          next_load = !issue_half;
          next_update = 1'b1;
          next_use_held = 1'b1;
        end
      endcase
    end
  end

  // Stage 1
  logic valid_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      item_read <= 1'b0;
      item_use_held <= 1'b0;
      item_held_load0 <= 1'b0;
      item_held_load1 <= 1'b0;
      item_acc_enable <= 1'b0;
      item_round <= 1'b0;
    end else if (!stall) begin
      valid_1 <= issue_go;
      item_read <= issue_go && issue_type == SYNTHESIS;
      item_use_held <= issue_go && next_use_held;
      item_held_load0 <= issue_go && issue_type == CALIBRATION && issue_phase == ISSUE_HELD && !issue_half;
      item_held_load1 <= issue_go && issue_type == CALIBRATION && issue_phase == ISSUE_HELD && issue_half;
      item_acc_enable <= issue_go && (issue_type == SYNTHESIS || next_update);
      item_round <= issue_go && issue_type == SYNTHESIS && issue_inner == 6'd47;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      item_set <= queue_set[issue_index];
      item_address <= next_address;
      item_target <= next_target;
      item_held_select <= issue_half;
      item_acc_swap <= issue_type == SYNTHESIS;
      item_round_select <= issue_half;
      item_acc_replace <= issue_type == CALIBRATION || issue_inner == 6'd0;
    end
  end

  // Stages 1 to 8 of what the scheduler itself needs, stage s at index s - 1
  localparam int STAGES = 8;

  logic       stage_valid [STAGES - 1:0];
  logic       stage_load [4:0];
  logic       stage_shift [4:0];
  logic       stage_pair_check [4:0];
  logic       stage_round [STAGES - 1:0];
  logic       stage_update [STAGES - 1:0];
  logic       stage_half [STAGES - 1:0];
  logic       stage_job_last [STAGES - 1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_round[stage] <= 1'b0;
        stage_update[stage] <= 1'b0;
        stage_job_last[stage] <= 1'b0;
      end
      for (int stage = 0; stage < 5; stage++) begin
        stage_load[stage] <= 1'b0;
        stage_shift[stage] <= 1'b0;
        stage_pair_check[stage] <= 1'b0;
      end
    end else if (!stall) begin
      stage_valid[0] <= issue_go;
      stage_load[0] <= issue_go && next_load;
      stage_shift[0] <= issue_go && next_shift;
      stage_pair_check[0] <= issue_go && next_pair_check;
      stage_round[0] <= issue_go && issue_type == SYNTHESIS && issue_inner == 6'd47;
      stage_update[0] <= issue_go && issue_type == CALIBRATION && next_update;
      stage_job_last[0] <= issue_end;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_round[stage] <= stage_round[stage - 1];
        stage_update[stage] <= stage_update[stage - 1];
        stage_job_last[stage] <= stage_job_last[stage - 1];
      end
      for (int stage = 1; stage < 5; stage++) begin
        stage_load[stage] <= stage_load[stage - 1];
        stage_shift[stage] <= stage_shift[stage - 1];
        stage_pair_check[stage] <= stage_pair_check[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage_half[0] <= issue_half;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_half[stage] <= stage_half[stage - 1];
      end
    end
  end

  // Line, point and target pair of the item in stage 8. They change only at
  // the first item of a pair or row pair, 22 items apart at the least, so
  // they wait here for that item to reach stage 8.
  logic       next_context;
  logic       context_change [STAGES - 2:0];
  logic [7:0] pending_line;
  logic [1:0] pending_pair;
  logic [7:0] pending_point;
  logic       pending_fresh;
  logic       pending_line_last;
  logic [7:0] context_line;
  logic [1:0] context_pair;
  logic [7:0] context_point;
  logic       context_fresh;
  logic       context_line_last;
  logic       context_in_flight;

  assign next_context = issue_go && !issue_half
                        && (issue_type == SYNTHESIS ? issue_inner == 6'd0 : issue_phase == ISSUE_HELD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES - 1; stage++) begin
        context_change[stage] <= 1'b0;
      end
    end else if (!stall) begin
      context_change[0] <= next_context;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        context_change[stage] <= context_change[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && next_context) begin
      pending_line <= queue_line[issue_index];
      pending_pair <= issue_outer[1:0];
      pending_point <= issue_point[7:0];
      pending_fresh <= queue_fresh[issue_index] && issue_group == '0;
      pending_line_last <= issue_last_group && issue_outer[1:0] == 2'd3;
    end
    if (!stall && context_change[STAGES - 2]) begin
      context_line <= pending_line;
      context_pair <= pending_pair;
      context_point <= pending_point;
      context_fresh <= pending_fresh;
      context_line_last <= pending_line_last;
    end
  end

  always_comb begin
    context_in_flight = 1'b0;
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      context_in_flight = context_in_flight || context_change[stage];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(next_context && context_in_flight))
    else $error("pair context overwritten before it reached stage 8");

  // Stalls. The stall of a cycle is worked out a cycle ahead, from the next
  // state of the aligner, the output and the stages here, so that its wide
  // fan-out starts at a flip-flop.
  logic window_wait;
  logic chain_wait;
  logic stall_odd;
  logic load_5_next;
  logic pair_check_5_next;
  logic round_8_next;
  logic half_8_next;
  logic stall_next;

  assign window_wait = (stage_load[4] && !head_ready) || (stage_pair_check[4] && !next_ready);
  assign chain_wait = stage_round[STAGES - 1] && !chain_empty[stage_half[STAGES - 1]];

  assign load_5_next = stall ? stage_load[4] : stage_load[3];
  assign pair_check_5_next = stall ? stage_pair_check[4] : stage_pair_check[3];
  assign round_8_next = stall ? stage_round[STAGES - 1] : stage_round[STAGES - 2];
  assign half_8_next = stall ? stage_half[STAGES - 1] : stage_half[STAGES - 2];

  assign stall_next = (load_5_next && !head_ready_next) || (pair_check_5_next && !next_ready_next)
                      || (round_8_next && !chain_empty_next[half_8_next]) || (stall && !stall_odd);

  // Lanes run while any item is in the pipeline
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = issue_active;
    for (int stage = 0; stage < STAGES; stage++) begin
      pipeline_busy = pipeline_busy || stage_valid[stage];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      stall_odd <= 1'b0;
      phase_odd <= 1'b0;
      lane_advance <= 1'b0;
    end else begin
      stall <= stall_next;
      stall_odd <= stall && !stall_odd;
      if (!stall) begin
        phase_odd <= !phase_odd;
      end
      // one cycle late to stop, which only lets the idle lanes take idle controls
      lane_advance <= pipeline_busy && !stall_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) stall == (window_wait || chain_wait || stall_odd))
    else $error("registered stall differs from the stall of the cycle");

  assign x_load = stage_load[4];
  assign x_shift = stage_shift[4];

  // Stage 8 outputs
  assign out_load = stage_round[STAGES - 1] && !stall;
  assign out_chain = stage_half[STAGES - 1];
  assign out_line = context_line;
  assign out_coil = {context_pair, stage_half[STAGES - 1]};
  assign out_point = context_point;
  assign out_last = context_line_last && stage_half[STAGES - 1];

  assign cal_valid = stage_update[STAGES - 1] && !stall;
  assign cal_fresh = context_fresh;
  assign cal_last = stage_job_last[STAGES - 1];
  assign cal_point = context_point;

  // A synthesis job is done when its last results are in the chains, a
  // calibration job when its last update is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_done <= 1'b0;
    end else begin
      job_done <= (stage_job_last[STAGES - 1] && stage_round[STAGES - 1] && !stall) || cal_done;
    end
  end

endmodule
