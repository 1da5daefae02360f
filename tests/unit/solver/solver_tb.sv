// Unit testbench of the solver: a behavioural normal-equation store (four
// banks, reads two cycles deep), one complete solve checked against the
// model's weights, shifts, store and R(k), and two pivot aborts.
module solver_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic solve_start;
  logic [31:0] tikhonov;
  logic [31:0] pivot_floor;
  logic wr_set;
  logic wr_set_free;
  logic solve_busy;
  logic solve_done;
  logic solve_abort;
  logic st_rd_valid;
  logic [1:0] st_rd_bank;
  logic [8:0] st_rd_row;
  logic [63:0] st_rd_data;
  logic st_wr_valid;
  logic [1:0] st_wr_bank;
  logic [8:0] st_wr_row;
  logic [63:0] st_wr_data;
  logic w_wr_valid;
  logic w_wr_set;
  logic [8:0] w_wr_addr;
  logic [31:0] w_wr_data;
  logic k_wr_valid;
  logic k_wr_set;
  logic [2:0] k_wr_target;
  logic [5:0] k_wr_shift;

  kse_solver u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .solve_start (solve_start),
    .tikhonov    (tikhonov),
    .pivot_floor (pivot_floor),
    .wr_set      (wr_set),
    .wr_set_free (wr_set_free),
    .solve_busy  (solve_busy),
    .solve_done  (solve_done),
    .solve_abort (solve_abort),
    .st_rd_valid (st_rd_valid),
    .st_rd_bank  (st_rd_bank),
    .st_rd_row   (st_rd_row),
    .st_rd_data  (st_rd_data),
    .st_wr_valid (st_wr_valid),
    .st_wr_bank  (st_wr_bank),
    .st_wr_row   (st_wr_row),
    .st_wr_data  (st_wr_data),
    .w_wr_valid  (w_wr_valid),
    .w_wr_set    (w_wr_set),
    .w_wr_addr   (w_wr_addr),
    .w_wr_data   (w_wr_data),
    .k_wr_valid  (k_wr_valid),
    .k_wr_set    (k_wr_set),
    .k_wr_target (k_wr_target),
    .k_wr_shift  (k_wr_shift)
  );

  // store: four banks of 512 x 64, read data two cycles after the read
  logic [63:0] bank_0 [512];
  logic [63:0] bank_1 [512];
  logic [63:0] bank_2 [512];
  logic [63:0] bank_3 [512];
  logic [63:0] read_stage;
  int conflicts;

  function automatic logic [63:0] bank_word(input logic [1:0] bank, input logic [8:0] row);
    case (bank)
      2'd0: return bank_0[row];
      2'd1: return bank_1[row];
      2'd2: return bank_2[row];
      default: return bank_3[row];
    endcase
  endfunction

  always @(posedge clk) begin
    if (st_rd_valid) begin
      read_stage <= bank_word(st_rd_bank, st_rd_row);
    end else begin
      read_stage <= 64'hDEAD_BEEF_DEAD_BEEF;
    end
    st_rd_data <= read_stage;
    if (st_wr_valid) begin
      case (st_wr_bank)
        2'd0: bank_0[st_wr_row] <= st_wr_data;
        2'd1: bank_1[st_wr_row] <= st_wr_data;
        2'd2: bank_2[st_wr_row] <= st_wr_data;
        default: bank_3[st_wr_row] <= st_wr_data;
      endcase
    end
    if (st_rd_valid && st_wr_valid && st_rd_bank == st_wr_bank) begin
      conflicts <= conflicts + 1;
      $error("read and write in bank %0d in one cycle", st_rd_bank);
    end
  end

  // case files
  localparam int WORDS = 1560;
  logic [63:0] packed_before [WORDS];
  logic [63:0] packed_after [WORDS];
  logic [31:0] expected_weights [384];
  logic [7:0] expected_shifts [8];
  logic [31:0] expected_rsqrt [48];
  logic [31:0] parameters [4];

  function automatic void place(input int word, output logic [1:0] bank, output logic [8:0] row);
    int i;
    int j;
    int t;
    if (word < 1176) begin
      i = 0;
      while ((i + 1) * (i + 2) / 2 <= word) begin
        i++;
      end
      j = word - i * (i + 1) / 2;
      bank = 2'(2 * (j % 2) + (i % 2));
      row = 9'((i / 2) * (i / 2 + 1) / 2 + j / 2);
    end else begin
      i = (word - 1176) / 8;
      t = (word - 1176) % 8;
      bank = 2'(2 * (t % 2) + (i % 2));
      row = 9'(300 + 4 * (i / 2) + t / 2);
    end
  endfunction

  task automatic load_store();
    logic [1:0] bank;
    logic [8:0] row;
    for (int r = 0; r < 512; r++) begin
      bank_0[r] = {$urandom, $urandom};
      bank_1[r] = {$urandom, $urandom};
      bank_2[r] = {$urandom, $urandom};
      bank_3[r] = {$urandom, $urandom};
    end
    for (int word = 0; word < WORDS; word++) begin
      place(word, bank, row);
      case (bank)
        2'd0: bank_0[row] = packed_before[word];
        2'd1: bank_1[row] = packed_before[word];
        2'd2: bank_2[row] = packed_before[word];
        default: bank_3[row] = packed_before[word];
      endcase
    end
  endtask

  // weight and shift writes
  logic [31:0] weights [384];
  int weight_writes [384];
  logic [5:0] shifts [8];
  int shift_writes [8];
  int wrong_set;

  always @(posedge clk) begin
    if (w_wr_valid) begin
      weights[w_wr_addr] <= w_wr_data;
      weight_writes[w_wr_addr] <= weight_writes[w_wr_addr] + 1;
      if (w_wr_set != wr_set) begin
        wrong_set <= wrong_set + 1;
      end
    end
    if (k_wr_valid) begin
      shifts[k_wr_target] <= k_wr_shift;
      shift_writes[k_wr_target] <= shift_writes[k_wr_target] + 1;
      if (k_wr_set != wr_set) begin
        wrong_set <= wrong_set + 1;
      end
    end
  end

  // cycles of each step
  int step_cycles [16];
  int solve_cycles;
  logic counting;

  always @(posedge clk) begin
    if (counting) begin
      solve_cycles <= solve_cycles + 1;
      step_cycles[u_dut.step] <= step_cycles[u_dut.step] + 1;
    end
  end

  int errors;
  int free_delay;

  task automatic clear_counts();
    for (int a = 0; a < 384; a++) begin
      weight_writes[a] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      shift_writes[t] = 0;
    end
    for (int s = 0; s < 16; s++) begin
      step_cycles[s] = 0;
    end
    solve_cycles = 0;
    wrong_set = 0;
  endtask

  // one solve; returns 1 for done and 0 for abort
  task automatic run_solve(input logic [31:0] floor_value, input int delay, output logic completed);
    int waited;
    clear_counts();
    load_store();
    @(negedge clk);
    tikhonov = parameters[0];
    pivot_floor = floor_value;
    wr_set = 1'b1;
    wr_set_free = 1'b0;
    free_delay = delay;
    solve_start = 1'b1;
    counting = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;

    // registers written after the start must not matter
    tikhonov = 32'h7FC0_0000;
    pivot_floor = 32'h7FC0_0000;
    waited = 0;
    completed = 1'b0;
    while (1) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        $fatal(1, "solve did not end");
      end
      if (!solve_busy) begin
        $display("busy fell without done or abort");
        errors++;
        break;
      end
      if (waited == free_delay) begin
        wr_set_free = 1'b1;
      end
      if (solve_done || solve_abort) begin
        completed = solve_done;
        if (solve_done && solve_abort) begin
          $display("done and abort together");
          errors++;
        end
        break;
      end
    end
    @(negedge clk);
    counting = 1'b0;
    if (solve_busy) begin
      $display("busy still high after the end");
      errors++;
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic check_solution();
    logic [1:0] bank;
    logic [8:0] row;
    int store_errors;
    int weight_errors;
    store_errors = 0;
    weight_errors = 0;
    for (int a = 0; a < 384; a++) begin
      if (weight_writes[a] != 1 || weights[a] !== expected_weights[a]) begin
        weight_errors++;
        if (weight_errors <= 5) begin
          $display("weight %0d: %08x written %0d times, want %08x", a, weights[a], weight_writes[a],
                   expected_weights[a]);
        end
      end
    end
    for (int t = 0; t < 8; t++) begin
      if (shift_writes[t] != 1 || {2'd0, shifts[t]} !== expected_shifts[t]) begin
        weight_errors++;
        $display("shift %0d: %0d written %0d times, want %0d", t, shifts[t], shift_writes[t],
                 expected_shifts[t]);
      end
    end
    for (int word = 0; word < WORDS; word++) begin
      place(word, bank, row);
      if (bank_word(bank, row) !== packed_after[word]) begin
        store_errors++;
        if (store_errors <= 5) begin
          $display("store word %0d (bank %0d row %0d): %016x, want %016x", word, bank, row,
                   bank_word(bank, row), packed_after[word]);
        end
      end
    end
    for (int k = 0; k < 48; k++) begin
      if (bank_word(2'(k % 4), 9'(400 + k / 4)) !== {32'd0, expected_rsqrt[k]}) begin
        store_errors++;
        if (store_errors <= 5) begin
          $display("R(%0d): %016x, want %08x", k, bank_word(2'(k % 4), 9'(400 + k / 4)), expected_rsqrt[k]);
        end
      end
    end
    if (wrong_set != 0) begin
      $display("%0d writes to the wrong set", wrong_set);
      weight_errors++;
    end
    $display("solve: %0d weight or shift mismatches, %0d store mismatches", weight_errors, store_errors);
    errors += weight_errors + store_errors;
  endtask

  task automatic report_cycles();
    $display("FIGURE solve_cycles %0d", solve_cycles - step_cycles[8]);
    $display("  from start to done %0d, of which %0d waiting for the set", solve_cycles, step_cycles[8]);
    $display("  trace %0d, mu %0d, update %0d, cholesky %0d, forward %0d, back %0d, set wait %0d, weights %0d, end %0d",
             step_cycles[1], step_cycles[2] + step_cycles[3], step_cycles[4], step_cycles[5], step_cycles[6],
             step_cycles[7], step_cycles[8], step_cycles[9], step_cycles[10]);
  endtask

  task automatic check_abort(input string name);
    int written;
    written = 0;
    for (int a = 0; a < 384; a++) begin
      written += weight_writes[a];
    end
    for (int t = 0; t < 8; t++) begin
      written += shift_writes[t];
    end
    if (written != 0) begin
      $display("%s: %0d weight writes after an abort", name, written);
      errors++;
    end
    $display("%s: aborted after %0d cycles", name, solve_cycles);
  endtask

  // R(k) is written up to the column before the abort and not at it
  task automatic check_abort_column(input int column);
    for (int k = 0; k <= column; k++) begin
      if ((bank_word(2'(k % 4), 9'(400 + k / 4)) === {32'd0, expected_rsqrt[k]}) != (k < column)) begin
        $display("R(%0d) after the abort at column %0d: %016x", k, column, bank_word(2'(k % 4), 9'(400 + k / 4)));
        errors++;
      end
    end
  endtask

  string cases;
  logic completed;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/solver";
    end
    $readmemh({cases, "/store.hex"}, packed_before);
    $readmemh({cases, "/store_after.hex"}, packed_after);
    $readmemh({cases, "/weights.hex"}, expected_weights);
    $readmemh({cases, "/shifts.hex"}, expected_shifts);
    $readmemh({cases, "/rsqrt.hex"}, expected_rsqrt);
    $readmemh({cases, "/params.hex"}, parameters);
    errors = 0;
    conflicts = 0;
    counting = 1'b0;
    solve_start = 1'b0;
    tikhonov = '0;
    pivot_floor = '0;
    wr_set = 1'b0;
    wr_set_free = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // complete solve, the set freed late
    run_solve(parameters[1], 54000, completed);
    if (!completed) begin
      $display("solve aborted");
      errors++;
    end
    report_cycles();
    check_solution();

    // floor above every pivot: abort at column 0
    run_solve(32'h7F00_0000, 1, completed);
    if (completed) begin
      $display("huge floor did not abort");
      errors++;
    end
    check_abort("huge floor");

    // floor just above the pivot of a later column
    run_solve(parameters[2], 1, completed);
    if (completed) begin
      $display("floor of column %0d did not abort", parameters[3]);
      errors++;
    end
    check_abort($sformatf("floor of column %0d", parameters[3]));
    check_abort_column(int'(parameters[3]));

    // a second complete solve after the aborts
    run_solve(parameters[1], 1, completed);
    if (!completed) begin
      $display("second solve aborted");
      errors++;
    end
    check_solution();

    if (errors == 0 && conflicts == 0) begin
      $display("SOLVER TEST PASS");
    end else begin
      $display("SOLVER TEST FAIL: %0d errors", errors);
      $fatal(1, "solver test failed");
    end
    $finish;
  end

endmodule
