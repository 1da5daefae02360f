// Sequencer scenarios driven at its ports, with small models of the input, lanes and solver
`timescale 1ns/1ps

module seq_tb;

  localparam int LOAD_CYCLES = 40;
  localparam int SYNTH_CYCLES = 150;
  localparam int CAL_CYCLES = 300;
  localparam int SOLVE_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic       line_req = 1'b0;
  logic [7:0] line_num = '0;
  logic       line_cal = 1'b0;
  logic       line_grant;
  logic [1:0] line_slot;
  logic       line_end = 1'b0;
  logic       line_ok = 1'b0;

  logic       job_valid;
  logic       job_ready = 1'b0;
  logic       job_type;
  logic [7:0] job_line;
  logic [1:0] job_slot_lo;
  logic [1:0] job_slot_mid;
  logic [1:0] job_slot_hi;
  logic       job_hi_zero;
  logic       job_set;
  logic       job_fresh;
  logic       job_done = 1'b0;

  logic       solve_start;
  logic       wr_set;
  logic       wr_set_free;
  logic       solve_busy = 1'b0;
  logic       solve_done = 1'b0;
  logic       solve_abort = 1'b0;

  logic       run = 1'b1;
  logic       clear = 1'b0;
  logic [7:0] status;
  logic       err_seq;
  logic       err_no_triple;
  logic       err_no_weights;
  logic       lines_done_inc;
  logic [7:0] lines_skipped_add;
  logic       solves_done_inc;
  logic       solves_abort_inc;

  always #5 clk = ~clk;

  kse_seq u_seq (.*);

  typedef struct {
    bit       cal_job;
    int       line;
    bit       set;
    bit       fresh;
    time      done_at;
  } job_t;

  typedef struct {
    bit       cal_job;
    int       line;
    bit       set;
    int       slots [3];
    bit       hi_zero;
    int       remaining;
    int       index;
  } running_t;

  // Observed
  job_t     started [$];
  running_t running [$];
  int       slot_line [4];
  int       granted_lines [$];
  int       count_done;
  int       count_skipped;
  int       count_seq;
  int       count_no_triple;
  int       count_no_weights;
  int       count_solved;
  int       count_aborted;
  int       solver_sets [$];
  time      solver_writes [$];
  bit       abort_next_solve = 1'b0;
  int       errors = 0;

  task automatic fail(input string text);
    $display("FAIL %s", text);
    errors++;
  endtask

  // Event trace with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(negedge clk) begin
    if (trace && rst_n) begin
      if (line_grant) $display("%0t grant line %0d slot %0d", $time, line_num, line_slot);
      if (line_end) $display("%0t end ok %0b", $time, line_ok);
      if (job_valid && job_ready) $display("%0t start %s %0d set %0d", $time, job_type ? "cal" : "synth", job_line, job_set);
      if (job_done) $display("%0t done", $time);
      if (solve_start) $display("%0t solve start", $time);
      if (solve_done) $display("%0t solve done", $time);
      if (lines_skipped_add != 0) $display("%0t skipped %0d", $time, lines_skipped_add);
    end
  end

  // Counters and pulses
  always @(negedge clk) begin
    if (rst_n) begin
      count_done += lines_done_inc;
      count_skipped += lines_skipped_add;
      count_seq += err_seq;
      count_no_triple += err_no_triple;
      count_no_weights += err_no_weights;
      count_solved += solves_done_inc;
      count_aborted += solves_abort_inc;
    end
  end

  // Lanes: at most two jobs started, the second only near the end of the first. The model acts
  // just after the falling edge, when every input of the sequencer has settled.
  bit lanes_hold = 1'b0;

  always @(negedge clk) begin
    #1;
    job_done = 1'b0;
    job_ready = 1'b0;
    if (!rst_n) begin
      running.delete();
    end else begin
      foreach (running[n]) begin
        if (running[n].remaining > 0) begin
          running[n].remaining--;
        end
      end
      if ((running.size() != 0) && (running[0].remaining == 0)) begin
        job_done = 1'b1;
        started[running[0].index].done_at = $time;
        void'(running.pop_front());
      end
      job_ready = !lanes_hold && ((running.size() == 0) || ((running.size() == 1) && (running[0].remaining < 20)));
      if (job_valid && job_ready) begin
        running_t entry;
        job_t record;
        entry.cal_job = job_type;
        entry.line = job_line;
        entry.set = job_set;
        entry.slots[0] = job_slot_lo;
        entry.slots[1] = job_slot_mid;
        entry.slots[2] = job_slot_hi;
        entry.hi_zero = job_hi_zero;
        entry.remaining = job_type ? CAL_CYCLES : SYNTH_CYCLES;
        entry.index = started.size();
        record.cal_job = job_type;
        record.line = job_line;
        record.set = job_set;
        record.fresh = job_type ? job_fresh : 1'b0;
        started.push_back(record);
        running.push_back(entry);
        // The slots hold the lines the job reads
        if (slot_line[job_slot_lo] != job_line - 1) begin
          fail($sformatf("job %0d: lower slot %0d holds line %0d", job_line, job_slot_lo, slot_line[job_slot_lo]));
        end
        if (job_type && (slot_line[job_slot_mid] != job_line)) begin
          fail($sformatf("job %0d: middle slot holds line %0d", job_line, slot_line[job_slot_mid]));
        end
        if (!job_hi_zero && (slot_line[job_slot_hi] != job_line + 1)) begin
          fail($sformatf("job %0d: upper slot %0d holds line %0d", job_line, job_slot_hi, slot_line[job_slot_hi]));
        end
        if (job_hi_zero && (job_line != 255)) begin
          fail($sformatf("zero upper line on job %0d", job_line));
        end
        if (job_type && (solve_busy || solve_start)) begin
          fail("calibration started while the solver runs");
        end
      end
    end
  end

  // A slot is never given away while a started job reads it
  always @(negedge clk) begin
    if (rst_n && line_grant) begin
      foreach (running[n]) begin
        if ((running[n].slots[0] == line_slot) || (running[n].cal_job && (running[n].slots[1] == line_slot)) || (!running[n].hi_zero && (running[n].slots[2] == line_slot))) begin
          fail($sformatf("slot %0d granted while job %0d reads it", line_slot, running[n].line));
        end
      end
    end
  end

  // Solver: waits for its set to be free before writing it
  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && solve_start) begin
        int target;
        if (running.size() != 0) begin
          foreach (running[n]) begin
            if (running[n].cal_job) begin
              fail("solve started before the last triple was done");
            end
          end
        end
        solve_busy <= 1'b1;
        repeat (SOLVE_CYCLES) @(negedge clk);
        if (abort_next_solve) begin
          solve_abort <= 1'b1;
          solve_busy <= 1'b0;
          @(negedge clk);
          solve_abort <= 1'b0;
        end else begin
          while (!wr_set_free) begin
            @(negedge clk);
          end
          target = wr_set;
          solver_writes.push_back($time);
          repeat (50) begin
            if (wr_set != target) begin
              fail("target set changed while the solver writes it");
            end
            foreach (running[n]) begin
              if (!running[n].cal_job && (running[n].set == target)) begin
                fail($sformatf("set %0d written while line %0d uses it", target, running[n].line));
              end
            end
            @(negedge clk);
          end
          solver_sets.push_back(target);
          solve_done <= 1'b1;
          solve_busy <= 1'b0;
          @(negedge clk);
          solve_done <= 1'b0;
        end
      end
    end
  end

  // Input: one line at a time; ok = 0 drops it with a tag error
  task automatic send_line(input int number, input bit cal, input bit ok = 1'b1, input int gap = 2);
    repeat (gap) @(negedge clk);
    line_req <= 1'b1;
    line_num <= 8'(number);
    line_cal <= cal;
    @(negedge clk);
    while (!line_grant) begin
      @(negedge clk);
    end
    line_req <= 1'b0;
    slot_line[line_slot] = ok ? number : -10;
    granted_lines.push_back(number);
    repeat (LOAD_CYCLES) @(negedge clk);
    line_end <= 1'b1;
    line_ok <= ok;
    @(negedge clk);
    line_end <= 1'b0;
  endtask

  task automatic send_lines(input int first, input int last, input int step, input bit cal);
    for (int n = first; n <= last; n += step) begin
      send_line(n, cal);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 30) begin
      @(negedge clk);
      quiet = (status[0] || status[2]) ? 0 : quiet + 1;
    end
  endtask

  task automatic start_scenario(input string name);
    $display("scenario %s", name);
    rst_n <= 1'b0;
    abort_next_solve = 1'b0;
    run <= 1'b1;
    repeat (3) @(negedge clk);
    started.delete();
    granted_lines.delete();
    solver_sets.delete();
    solver_writes.delete();
    lanes_hold = 1'b0;
    count_done = 0;
    count_skipped = 0;
    count_seq = 0;
    count_no_triple = 0;
    count_no_weights = 0;
    count_solved = 0;
    count_aborted = 0;
    for (int s = 0; s < 4; s++) begin
      slot_line[s] = -20;
    end
    rst_n <= 1'b1;
    @(negedge clk);
    if (status !== 8'h80) begin
      fail($sformatf("STATUS after reset %02x", status));
    end
  endtask

  // Jobs written as "s13/1" (synthesis of 13 with set 1) or "c11f" (triple around 11, fresh) or "c11"
  task automatic expect_jobs(input string name, input string expected [$]);
    string got [$];
    foreach (started[n]) begin
      if (started[n].cal_job) begin
        got.push_back(started[n].fresh ? $sformatf("c%0df", started[n].line) : $sformatf("c%0d", started[n].line));
      end else begin
        got.push_back($sformatf("s%0d/%0d", started[n].line, started[n].set));
      end
    end
    if (got.size() != expected.size()) begin
      fail($sformatf("%s: %0d jobs, expected %0d", name, got.size(), expected.size()));
    end
    for (int n = 0; n < got.size() && n < expected.size(); n++) begin
      if (got[n] != expected[n]) begin
        fail($sformatf("%s: job %0d is %s, expected %s", name, n, got[n], expected[n]));
      end
    end
    if (errors != 0) begin
      foreach (got[n]) begin
        $write("%s ", got[n]);
      end
      $display("");
    end
  endtask

  task automatic expect_counts(input string name, input int done, input int skipped, input int seq, input int no_triple, input int no_weights, input int solved, input int aborted);
    if ((count_done != done) || (count_skipped != skipped) || (count_seq != seq) || (count_no_triple != no_triple) || ((count_no_weights != 0) != (no_weights != 0)) || (count_solved != solved) || (count_aborted != aborted)) begin
      fail($sformatf("%s: done %0d skipped %0d seq %0d no_triple %0d no_weights %0d solved %0d aborted %0d; expected %0d %0d %0d %0d %0d %0d %0d",
        name, count_done, count_skipped, count_seq, count_no_triple, count_no_weights, count_solved, count_aborted,
        done, skipped, seq, no_triple, no_weights, solved, aborted));
    end
  endtask

  task automatic expect_status(input string name, input logic [7:0] mask, input logic [7:0] value);
    if ((status & mask) !== value) begin
      fail($sformatf("%s: STATUS %02x, expected %02x under mask %02x", name, status, value, mask));
    end
  endtask

  // Workload: first solve after reset into set 0; line 13 and the next line's first beat wait for it
  task automatic scenario_workload();
    start_scenario("workload");
    send_lines(10, 12, 1, 1'b1);
    send_lines(14, 26, 2, 1'b0);
    wait_idle();
    expect_jobs("workload", '{"c11f", "s13/0", "s15/0", "s17/0", "s19/0", "s21/0", "s23/0", "s25/0"});
    expect_counts("workload", 7, 0, 0, 0, 0, 1, 0);
    expect_status("workload", 8'hFF, 8'h08);
  endtask

  // ACS block at full input rate in a frame that has a set, then the next frame takes the new set
  task automatic scenario_acs_block();
    start_scenario("acs_block");
    send_lines(10, 12, 1, 1'b1);
    send_lines(14, 18, 2, 1'b0);
    wait_idle();
    send_lines(0, 8, 2, 1'b0);
    send_lines(10, 15, 1, 1'b1);
    send_lines(16, 20, 2, 1'b0);
    wait_idle();
    expect_status("acs_block set waiting", 8'hF8, 8'h58);
    send_lines(0, 4, 2, 1'b0);
    wait_idle();
    expect_jobs("acs_block", '{"c11f", "s13/0", "s15/0", "s17/0",
      "s1/0", "s3/0", "s5/0", "s7/0", "s9/0", "c11f", "c12", "c13", "c14", "s17/0", "s19/0",
      "s1/1", "s3/1"});
    expect_counts("acs_block", 12, 1 + 1, 0, 0, 0, 2, 0);
    expect_status("acs_block", 8'hFF, 8'h38);
  endtask

  // Frames that stop at line 100 and start again at 0 never lose a slot
  task automatic scenario_short_frames();
    start_scenario("short_frames");
    send_lines(10, 12, 1, 1'b1);
    send_lines(14, 16, 2, 1'b0);
    wait_idle();
    for (int f = 0; f < 6; f++) begin
      send_lines(90, 100, 2, 1'b0);
    end
    wait_idle();
    // 90 follows 16 in the same frame: 17 to 89 are skipped with a sequence error
    expect_counts("short_frames", 2 + 6 * 5, 37 + 5, 1, 0, 0, 1, 0);
    if (granted_lines.size() != 3 + 2 + 36) begin
      fail("short_frames: not every line was taken");
    end
  endtask

  // Line 255: synthesized after 254 with cal = 0, acquired when 254 has cal = 1
  task automatic scenario_line_255();
    start_scenario("line_255");
    send_lines(10, 12, 1, 1'b1);
    send_lines(14, 16, 2, 1'b0);
    wait_idle();
    send_lines(250, 254, 2, 1'b0);
    send_line(255, 1'b0);
    wait_idle();
    send_line(252, 1'b0);
    send_line(254, 1'b1);
    send_line(255, 1'b1);
    send_line(0, 1'b0);
    send_line(252, 1'b0);
    send_line(254, 1'b1);
    send_line(0, 1'b0);
    wait_idle();
    expect_jobs("line_255", '{"c11f", "s13/0", "s15/0", "s251/0", "s253/0", "s255/0", "s253/0", "s253/0"});
    // Skipped: 17 to 249 and 1 to 251 in gaps, 255 after 254 with cal = 1
    expect_counts("line_255", 7, 117 + 126 + 1, 3, 2, 0, 1, 2);
  endtask

  // Errors: odd line with cal = 0, a gap, a tag error, a short ACS block, lines before any set
  task automatic scenario_errors();
    start_scenario("errors");
    send_line(20, 1'b0);
    send_line(22, 1'b0);
    send_line(23, 1'b0);
    send_line(24, 1'b0);
    send_line(30, 1'b0);
    send_line(32, 1'b0, 1'b0);
    send_line(34, 1'b0);
    send_line(35, 1'b1);
    send_line(36, 1'b1);
    send_line(38, 1'b0);
    wait_idle();
    begin
      string none [$];
      expect_jobs("errors", none);
    end
    // 21 and 23 no set, 25..29 gap, 31..33 gap, 35 is cal, 37 waits for a solve that aborts
    expect_counts("errors", 0, 2 + 3 + 2 + 1, 2 + 1, 1, 1, 0, 1);
    expect_status("errors", 8'h80, 8'h80);
  endtask

  // A solve that ends while the frame's lines are synthesized: the frame keeps its set
  task automatic scenario_swap();
    start_scenario("swap");
    send_lines(10, 12, 1, 1'b1);
    send_lines(14, 18, 2, 1'b0);
    wait_idle();
    send_lines(0, 2, 2, 1'b0);
    send_lines(3, 5, 1, 1'b1);
    send_lines(6, 30, 2, 1'b0);
    send_lines(2, 6, 2, 1'b0);
    wait_idle();
    send_lines(2, 6, 2, 1'b0);
    wait_idle();
    expect_jobs("swap", '{"c11f", "s13/0", "s15/0", "s17/0", "s1/0", "c4f",
      "s7/0", "s9/0", "s11/0", "s13/0", "s15/0", "s17/0", "s19/0", "s21/0", "s23/0", "s25/0", "s27/0", "s29/0",
      "s3/1", "s5/1", "s3/1", "s5/1"});
    if ((solver_sets.size() != 2) || (solver_sets[0] != 0) || (solver_sets[1] != 1)) begin
      fail("swap: solver targets");
    end
    expect_status("swap", 8'hF8, 8'h38);
  endtask

  // A frame that starts while a solve runs keeps its set, and the solver rewrites the waiting set at once
  task automatic scenario_target_in_use();
    start_scenario("target_in_use");
    send_lines(10, 12, 1, 1'b1);
    send_lines(14, 16, 2, 1'b0);
    wait_idle();
    send_lines(0, 2, 2, 1'b0);
    send_lines(3, 5, 1, 1'b1);
    send_lines(6, 20, 2, 1'b0);
    send_lines(21, 23, 1, 1'b1);
    send_line(24, 1'b0);
    wait (solve_start === 1'b1);
    lanes_hold = 1'b1;
    fork
      begin
        send_line(26, 1'b0);
        send_line(28, 1'b0);
        send_line(0, 1'b0);
        send_line(2, 1'b0);
      end
      begin
        repeat (SOLVE_CYCLES + 200) @(negedge clk);
        // The frame that starts during the solve keeps set 0, so the solver rewrites the
        // waiting set 1 at once and does not wait for the held set-0 jobs
        if (solver_writes.size() != 3) begin
          fail("target_in_use: the solver waited for a set that no job uses");
        end
        lanes_hold = 1'b0;
      end
    join
    wait_idle();
    expect_jobs("target_in_use", '{"c11f", "s13/0", "s15/0", "s1/0", "c4f", "s7/0", "s9/0", "s11/0", "s13/0", "s15/0",
      "s17/0", "s19/0", "c22f", "s25/0", "s27/0", "s1/0"});
    expect_counts("target_in_use", 13, 2, 0, 0, 0, 3, 0);
    if ((solver_sets.size() != 3) || (solver_sets[1] != 1) || (solver_sets[2] != 1)) begin
      fail("target_in_use: solver targets");
    end
    expect_status("target_in_use", 8'hF8, 8'h58);
  endtask

  // Two triples fill the slots, so the next frame's first line waits until the second is done and
  // is granted in the cycle in which the solve marker starts the solver. That frame takes the
  // waiting set 1, and the solver targets set 0, which line 25 of the frame before still needs.
  // The lanes hold line 25 past the solve: the solver must wait for it and then write set 0.
  task automatic scenario_set_in_use();
    time released;
    time solve_started;
    int  held_cycles;

    start_scenario("set_in_use");
    send_lines(10, 12, 1, 1'b1);
    send_lines(14, 16, 2, 1'b0);
    wait_idle();
    send_lines(0, 2, 2, 1'b0);
    send_lines(3, 5, 1, 1'b1);
    send_lines(6, 20, 2, 1'b0);
    wait (status[6] === 1'b1);
    fork
      begin
        send_lines(21, 24, 1, 1'b1);
        send_line(26, 1'b0);
        send_line(0, 1'b0);
        send_line(2, 1'b0);
      end
      begin
        wait (started.size() != 0 && started[started.size() - 1].cal_job && started[started.size() - 1].line == 23);
        lanes_hold = 1'b1;
        wait (solve_start === 1'b1);
        solve_started = $time;
        @(negedge clk);
        if (status[6] !== 1'b0 || status[5] !== 1'b1)
          fail($sformatf("set_in_use: STATUS %02x as the solver starts, expected the new frame on set 1", status));
        if (wr_set !== 1'b0)
          fail("set_in_use: the solver does not target set 0");
        held_cycles = 0;
        while (held_cycles < SOLVE_CYCLES + 200) begin
          if (wr_set_free !== 1'b0) begin
            fail("set_in_use: set 0 reads free while line 25 still needs it");
            break;
          end
          if (status[2] !== 1'b1) begin
            fail("set_in_use: the solver stopped while its set was in use");
            break;
          end
          @(negedge clk);
          held_cycles++;
        end
        if (solver_writes.size() != 2)
          fail("set_in_use: the solver wrote set 0 while line 25 needed it");
        released = $time;
        lanes_hold = 1'b0;
      end
    join
    wait_idle();
    expect_jobs("set_in_use", '{"c11f", "s13/0", "s15/0", "s1/0", "c4f", "s7/0", "s9/0", "s11/0", "s13/0",
      "s15/0", "s17/0", "s19/0", "c22f", "c23", "s25/0", "s1/1"});
    expect_counts("set_in_use", 12, 2, 0, 0, 0, 3, 0);
    if (solver_sets.size() != 3 || solver_sets[2] != 0 || started.size() != 16)
      fail("set_in_use: the third solve did not write set 0");
    else if (solver_writes[2] <= started[14].done_at || started[14].done_at <= released)
      fail($sformatf("set_in_use: set 0 written at %0t, line 25 done at %0t, lanes released at %0t",
                     solver_writes[2], started[14].done_at, released));
    else
      $display("set_in_use: the solver waited %0d cycles for set 0, until line 25 was done",
               (solver_writes[2] - solve_started) / 10 - SOLVE_CYCLES);
    // the new set waits for the next frame
    expect_status("set_in_use", 8'hF8, 8'h78);
  endtask

  // Fresh flag: after reset, after a solve, and after CTRL.clear; a solve abort keeps the sets
  task automatic scenario_fresh();
    start_scenario("fresh");
    send_lines(10, 14, 1, 1'b1);
    send_line(16, 1'b0);
    wait_idle();
    send_line(0, 1'b0);
    send_lines(1, 4, 1, 1'b1);
    @(negedge clk);
    clear <= 1'b1;
    @(negedge clk);
    clear <= 1'b0;
    send_line(5, 1'b1);
    abort_next_solve = 1'b1;
    send_line(6, 1'b0);
    wait_idle();
    expect_jobs("fresh", '{"c11f", "c12", "c13", "s15/0", "c2f", "c3f", "c4"});
    expect_counts("fresh", 1, 1, 0, 0, 0, 1, 1);
    expect_status("fresh", 8'hF8, 8'h08);
  endtask

  // CTRL.run at 0 stops the input at a line boundary and holds queued jobs
  task automatic scenario_run();
    start_scenario("run");
    send_lines(10, 12, 1, 1'b1);
    send_lines(14, 16, 2, 1'b0);
    wait_idle();
    run <= 1'b0;
    fork
      send_lines(18, 22, 2, 1'b0);
    join_none
    repeat (300) @(negedge clk);
    if (granted_lines.size() != 5) begin
      fail("run: a line started while run was 0");
    end
    run <= 1'b1;
    wait fork;
    wait_idle();
    expect_jobs("run", '{"c11f", "s13/0", "s15/0", "s17/0", "s19/0", "s21/0"});
  endtask

  initial begin
    repeat (2) @(negedge clk);
    scenario_workload();
    scenario_acs_block();
    scenario_short_frames();
    scenario_line_255();
    scenario_errors();
    scenario_swap();
    scenario_target_in_use();
    scenario_set_in_use();
    scenario_fresh();
    scenario_run();
    if (errors == 0) begin
      $display("PASS seq_tb");
    end else begin
      $display("FAIL seq_tb: %0d errors", errors);
      $error("seq_tb failed");
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("FAIL seq_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
