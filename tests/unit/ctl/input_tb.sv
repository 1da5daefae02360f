// Input port and line window: lines in, read back through the aligner's port under read traffic
`timescale 1ns/1ps

module input_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b1;

  logic [127:0] s_axis_tdata = '0;
  logic [11:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;

  logic         line_req;
  logic [7:0]   line_num;
  logic         line_cal;
  logic         line_grant = 1'b0;
  logic [1:0]   line_slot = '0;
  logic         line_end;
  logic         line_ok;

  logic         wr_valid;
  logic [9:0]   wr_addr;
  logic [255:0] wr_data;
  logic         wr_ready;
  logic         in_stall;
  logic         err_tag;

  logic         rd_valid = 1'b0;
  logic [9:0]   rd_addr = '0;
  logic         rd_ready;
  logic [255:0] rd_data;

  always #5 clk = ~clk;

  kse_axis_in u_in (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .in_stall      (in_stall),
    .err_tag       (err_tag)
  );

  kse_line_window u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (wr_valid),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr),
    .rd_ready (rd_ready),
    .rd_data  (rd_data)
  );

  typedef struct {
    logic [127:0] data;
    logic [11:0]  user;
    logic         last;
  } beat_t;

  typedef logic [255:0] line_words_t [256];

  beat_t        stream [$];
  line_words_t  pending_words [$];
  int           pending_slot [$];
  int           errors = 0;
  int           gap_percent = 0;
  int           read_percent = 50;
  bit           reads_on = 1'b1;

  // Window contents of lines that loaded with correct tags
  logic [255:0] expected [4][256];
  bit           readable [4];
  int           slot_of_line [$];

  // Observed line ends
  int           ends_ok;
  int           ends_bad;
  int           tag_errors;
  int           accepted_beats;
  int           stall_cycles;
  int           stall_reported;
  int           forced_cycles;

  task automatic fail(input string text);
    $display("FAIL %s", text);
    errors++;
  endtask

  // Stream driver: drives at the falling edge; tready is stable until the rising edge that takes the beat
  bit will_accept = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (will_accept) begin
        void'(stream.pop_front());
        accepted_beats++;
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid && (stream.size() != 0) && ($urandom_range(0, 99) >= gap_percent)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream[0].data;
        s_axis_tuser = stream[0].user;
        s_axis_tlast = stream[0].last;
      end
      will_accept = s_axis_tvalid && s_axis_tready && rst_n;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      stall_cycles += (s_axis_tvalid && !s_axis_tready);
      stall_reported += in_stall;
      forced_cycles += !rd_ready;
    end
    if (!rst_n && s_axis_tready) begin
      fail("tready high during reset");
    end
  end

  // Tag faults seen inside the port, with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(negedge clk) begin
    if (trace && rst_n && line_grant) begin
      $display("%0t grant slot %0d", $time, line_slot);
    end
    if (trace && rst_n && line_end) begin
      $display("%0t line end ok %0b", $time, line_ok);
    end
    if (trace && rst_n && u_in.pop && u_in.beat_bad) begin
      $display("%0t bad beat %0d: user %h, line %0d cal %0b, last %0b", $time, u_in.beat, u_in.main_user, line_num, line_cal, u_in.main_last);
    end
  end

  // Sequencer stand-in: grants a slot after a random delay
  initial begin
    forever begin
      @(negedge clk);
      line_grant = 1'b0;
      if (line_req && rst_n && (slot_of_line.size() != 0)) begin
        repeat ($urandom_range(0, 5)) @(negedge clk);
        if (line_req) begin
          line_slot = 2'(slot_of_line.pop_front());
          readable[line_slot] = 1'b0;
          line_grant = 1'b1;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && line_end) begin
      if (line_ok) begin
        ends_ok++;
      end else begin
        ends_bad++;
      end
    end
    if (rst_n && err_tag) begin
      tag_errors++;
    end
  end

  // Aligner stand-in: random reads of complete slots, data checked two cycles after the read
  logic [255:0] read_expected [$];
  int           read_delay [$];
  logic [9:0]   read_address [$];

  initial begin
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        read_delay.delete();
        read_expected.delete();
        read_address.delete();
      end
      foreach (read_delay[n]) begin
        read_delay[n]--;
      end
      if ((read_delay.size() != 0) && (read_delay[0] == 0)) begin
        if (rd_data !== read_expected[0]) begin
          fail($sformatf("window read of %03x at %0t: got %h expected %h", read_address[0], $time, rd_data[31:0], read_expected[0][31:0]));
        end
        void'(read_delay.pop_front());
        void'(read_expected.pop_front());
        void'(read_address.pop_front());
      end
      rd_valid = 1'b0;
      if (reads_on && ($urandom_range(0, 99) < read_percent)) begin
        int slot;
        slot = $urandom_range(0, 3);
        if (readable[slot]) begin
          rd_valid = 1'b1;
          rd_addr = {2'(slot), 8'($urandom_range(0, 255))};
        end
      end
      if (rd_valid && rd_ready && rst_n) begin
        read_expected.push_back(expected[rd_addr[9:8]][rd_addr[7:0]]);
        read_delay.push_back(2);
        read_address.push_back(rd_addr);
      end
    end
  end

  // One line of beats; fault: 0 none, 1 wrong coil, 2 early tlast, 3 no tlast and extra beats, 4 wrong line number
  task automatic queue_line(input int number, input bit cal, input int slot, input int fault = 0, input int fault_beat = 100);
    logic [255:0] words [256];
    slot_of_line.push_back(slot);
    for (int n = 0; n < 512; n++) begin
      beat_t beat;
      beat.data = {$urandom(), $urandom(), $urandom(), $urandom()};
      beat.user = {cal, 8'(number), 3'(n / 64)};
      beat.last = (n == 511);
      if (n[0]) begin
        words[n / 2][255:128] = beat.data;
      end else begin
        words[n / 2][127:0] = beat.data;
      end
      if ((fault == 1) && (n == fault_beat)) begin
        beat.user[2:0] = beat.user[2:0] + 3'd1;
      end
      if ((fault == 2) && (n == fault_beat)) begin
        beat.last = 1'b1;
      end
      if ((fault == 3) && (n == 511)) begin
        beat.last = 1'b0;
      end
      if ((fault == 4) && (n == fault_beat)) begin
        beat.user[10:3] = beat.user[10:3] + 8'd2;
      end
      stream.push_back(beat);
      if ((fault == 2) && (n == fault_beat)) begin
        break;
      end
    end
    if (fault == 3) begin
      for (int n = 0; n < 5; n++) begin
        beat_t beat;
        beat.data = '1;
        beat.user = 12'hFFF;
        beat.last = (n == 4);
        stream.push_back(beat);
      end
    end
    pending_words.push_back(words);
    pending_slot.push_back((fault == 0) ? slot : -1);
  endtask

  // Line ends arrive in stream order: a clean line's words become readable there
  always @(negedge clk) begin
    if (rst_n && line_end && (pending_slot.size() != 0)) begin
      int slot;
      slot = pending_slot.pop_front();
      if ((slot >= 0) != line_ok) begin
        fail($sformatf("line end ok %0b for a line with%s a fault", line_ok, (slot >= 0) ? "out" : ""));
      end
      if (slot >= 0) begin
        expected[slot] = pending_words[0];
        readable[slot] = 1'b1;
      end
      void'(pending_words.pop_front());
    end
  end

  task automatic wait_stream();
    wait (stream.size() == 0);
    wait (pending_slot.size() == 0);
    repeat (300) @(negedge clk);
  endtask

  task automatic expect_counts(input string name, input int ok, input int bad);
    if ((ends_ok != ok) || (ends_bad != bad) || (tag_errors != bad)) begin
      fail($sformatf("%s: %0d lines ok, %0d dropped, %0d tag errors; expected %0d, %0d", name, ends_ok, ends_bad, tag_errors, ok, bad));
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // No beat is taken during reset
    queue_line(4, 1'b0, 0);
    repeat (20) @(negedge clk);
    if (accepted_beats != 0) begin
      fail("beat accepted during reset");
    end
    rst_n = 1'b1;

    // Clean lines at full rate with reads on half the cycles
    for (int n = 1; n < 6; n++) begin
      queue_line(4 + 2 * n, n[0], n % 4);
    end
    wait (stream.size() == 0);
    $display("input_tb: 6 lines at full rate with reads on half the cycles, %0d stall cycles", stall_cycles);
    wait_stream();
    expect_counts("clean lines", 6, 0);
    if (accepted_beats != 6 * 512) begin
      fail("clean lines: beats lost");
    end

    // Tag faults; each dropped line frees its slot and the next line loads normally
    queue_line(20, 1'b0, 1, 1, 130);
    queue_line(22, 1'b0, 2);
    queue_line(24, 1'b1, 1, 2, 301);
    queue_line(26, 1'b0, 3);
    queue_line(28, 1'b0, 0, 3);
    queue_line(30, 1'b0, 1);
    queue_line(32, 1'b0, 0, 4, 17);
    queue_line(34, 1'b1, 0, 2, 0);
    queue_line(36, 1'b0, 2);
    wait_stream();
    expect_counts("tag faults", 6 + 4, 5);

    // Input gaps, and reads on every cycle so writes wait to be forced
    gap_percent = 30;
    read_percent = 100;
    queue_line(40, 1'b0, 0);
    queue_line(42, 1'b0, 1);
    wait_stream();
    if (forced_cycles == 0) begin
      fail("no write was forced under constant reads");
    end
    gap_percent = 0;
    read_percent = 50;

    // CTRL.run at 0 holds the next line at its first beat
    run = 1'b0;
    queue_line(44, 1'b0, 3);
    repeat (200) @(negedge clk);
    if (line_req || (ends_ok + ends_bad != 12 + 5)) begin
      fail("a line started while run was 0");
    end
    run = 1'b1;
    wait_stream();

    if (stall_reported != stall_cycles) begin
      fail($sformatf("in_stall counted %0d of %0d stall cycles", stall_reported, stall_cycles));
    end

    // Reset in the middle of a line: tready falls at once, and the stream restarts with a new line
    queue_line(46, 1'b0, 2);
    wait (accepted_beats > 12 * 512 + 900);
    rst_n = 1'b0;
    stream.delete();
    pending_slot.delete();
    pending_words.delete();
    slot_of_line.delete();
    s_axis_tvalid = 1'b0;
    readable = '{default: 1'b0};
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    queue_line(0, 1'b0, 1);
    queue_line(2, 1'b0, 3);
    wait_stream();
    expect_counts("after reset", 13 + 2, 5);
    $display("input_tb: %0d beats, %0d stall cycles, %0d forced writes", accepted_beats, stall_cycles, forced_cycles);
    if (errors == 0) begin
      $display("PASS input_tb");
    end else begin
      $display("FAIL input_tb: %0d errors", errors);
      $error("input_tb failed");
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL input_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
