`timescale 1ns/1ps
// Self-checking testbench of the k-space synthesis engine
module kse_tb;
  // register map
  localparam logic [6:0] ID            = 7'h00;
  localparam logic [6:0] CTRL          = 7'h01;
  localparam logic [6:0] TIKHONOV      = 7'h02;
  localparam logic [6:0] PIVOT_FLOOR   = 7'h03;
  localparam logic [6:0] STATUS        = 7'h04;
  localparam logic [6:0] ERROR         = 7'h05;
  localparam logic [6:0] IRQ_MASK      = 7'h06;
  localparam logic [6:0] LINES_DONE    = 7'h07;
  localparam logic [6:0] LINES_SKIPPED = 7'h08;
  localparam logic [6:0] OUT_STALLS    = 7'h09;
  localparam logic [6:0] IN_STALLS     = 7'h0A;
  localparam logic [6:0] SOLVES        = 7'h0B;

  localparam logic [31:0] ID_VALUE          = 32'h4B534508;
  localparam logic [31:0] TIKHONOV_RESET    = 32'h3A83126F;
  localparam logic [31:0] PIVOT_FLOOR_RESET = 32'h3F800000;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 3.17;

  // A solve and a calibration triple together take about 106,000 cycles, and
  // the input may wait for both.
  localparam int QUIET_LIMIT = 250000;
  localparam int RUN_LIMIT = 1500000;

  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic [11:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [18:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         irq;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  real   period_ns;
  string test;
  int    seed;
  int    errors;
  int    core_cycles;
  int    core_since_release;
  logic  core_reset_seen;
  logic  ring_reset_seen;
  logic  started;
  logic  clock_held;
  logic [31:0] irq_mask_value;

  kse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .irq            (irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kse_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  kse_stream_source u_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready)
  );

  kse_stream_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Clocks. The ring clock is 40 ns with an offset, so the two edges drift
  // through every phase (40 / 8.928 is not an integer).
  initial begin
    period_ns = 8.928;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clock_held || clk)
        clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Functional mode only
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0000;
  end

  // Edge count since the core reset was released, for the edge to come
  always @(negedge clk) begin
    if (rst_n) begin
      core_since_release++;
    end else begin
      core_since_release = 0;
      core_reset_seen = 1'b1;
    end
  end

  always @(posedge clk)
    core_cycles++;

  always @(negedge ring_clk)
    if (!ring_rst_n)
      ring_reset_seen = 1'b1;

  // Stream protocol and reset behaviour. The core's own reset is released
  // through two flip-flops, so its registers first load at the third edge.
  logic [140:0] input_payload;
  logic [83:0]  output_payload;
  assign input_payload = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  assign output_payload = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

  input_held: assert property (@(posedge clk) disable iff (!rst_n)
    s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(input_payload))
    else $error("s_axis beat withdrawn or changed while stalled");

  output_held: assert property (@(posedge clk) disable iff (!rst_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(output_payload))
    else $error("m_axis beat withdrawn or changed while stalled");

  quiet_in_reset: assert property (@(posedge clk)
    core_reset_seen && core_since_release <= 3 |-> !s_axis_tready && !m_axis_tvalid && !irq)
    else $error("s_axis_tready, m_axis_tvalid or irq high while the core is in reset");

  known_outputs: assert property (@(posedge clk)
    core_reset_seen |-> !$isunknown({s_axis_tready, m_axis_tvalid, irq}))
    else $error("unknown value on s_axis_tready, m_axis_tvalid or irq");

  known_beat: assert property (@(posedge clk)
    core_reset_seen && m_axis_tvalid |-> !$isunknown(output_payload))
    else $error("unknown value in an output beat");

  known_ring_frame: assert property (@(posedge ring_clk)
    ring_reset_seen |-> !$isunknown(ring_out_frame))
    else $error("unknown value on ring_out_frame");

  // Verdict

  function automatic void fail(string text);
    errors++;
    $display("[%0t] check failed: %s", $realtime, text);
  endfunction

  function automatic int mismatches();
    return errors + u_ring.errors + u_sink.errors;
  endfunction

  task automatic finish_fail();
    $display("BENCH FAIL (%0d mismatches)", mismatches());
    $error("the bench found mismatches");
    $finish;
  endtask

  task automatic finish_pass();
    $display("FIGURE cycles %0d", core_cycles);
    if (mismatches() != 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  endtask

  // Stop shortly after the first mismatch, so that its context is printed
  initial begin
    forever begin
      @(posedge clk);
      if (mismatches() != 0)
        break;
    end
    repeat (50) @(posedge clk);
    finish_fail();
  end

  initial begin
    wait (started);
    repeat (RUN_LIMIT) @(posedge clk);
    fail($sformatf("watchdog: the run took over %0d core cycles", RUN_LIMIT));
    finish_fail();
  end

  // Resets. Both are changed just after a rising edge of their own clock, which
  // the drivers rely on.

  task automatic core_reset_on();
    @(posedge clk);
    #(period_ns * 0.15);
    rst_n = 1'b0;
    u_source.stalls = 0;
    u_sink.stalls = 0;
    irq_mask_value = 32'd0;
  endtask

  task automatic core_reset_off();
    @(posedge clk);
    #(period_ns * 0.15);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_on();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.1);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_off();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.1);
    ring_rst_n = 1'b1;
  endtask

  // Waits until the core answers the ring; reads of ID answer status 1 until then
  task automatic wait_core_ready();
    logic [31:0] data;
    logic [7:0]  status;

    for (int attempt = 0; attempt < 20; attempt++) begin
      u_ring.access(1'b0, ID, 32'd0, data, status);
      if (status == 8'd0) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE));
        return;
      end
      if (status != 8'd1)
        fail($sformatf("ID read after reset answered status %0d", status));
    end
    fail("the core did not answer the ring within 20 accesses after reset");
  endtask

  task automatic reset_both();
    core_reset_on();
    ring_reset_on();
    repeat (20) @(posedge clk);
    ring_reset_off();
    core_reset_off();
    repeat (2) @(posedge ring_clk);
    wait_core_ready();
  endtask

  task automatic reset_core();
    core_reset_on();
    repeat (12) @(posedge clk);
    core_reset_off();
    wait_core_ready();
  endtask

  // Register access

  function automatic string register_name(input logic [6:0] address);
    case (address)
      ID:            return "ID";
      CTRL:          return "CTRL";
      TIKHONOV:      return "TIKHONOV";
      PIVOT_FLOOR:   return "PIVOT_FLOOR";
      STATUS:        return "STATUS";
      ERROR:         return "ERROR";
      IRQ_MASK:      return "IRQ_MASK";
      LINES_DONE:    return "LINES_DONE";
      LINES_SKIPPED: return "LINES_SKIPPED";
      OUT_STALLS:    return "OUT_STALLS";
      IN_STALLS:     return "IN_STALLS";
      SOLVES:        return "SOLVES";
      default:       return $sformatf("0x%02h", address);
    endcase
  endfunction

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic [7:0]  status;

    u_ring.access(1'b1, address, data, read_data, status);
    if (status != 8'd0)
      fail($sformatf("write of 0x%08h to %s answered status %0d", data, register_name(address), status));
    if (address == IRQ_MASK)
      irq_mask_value = data;
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] status;

    u_ring.access(1'b0, address, 32'd0, data, status);
    if (status != 8'd0)
      fail($sformatf("read of %s answered status %0d", register_name(address), status));
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] data;

    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", context_text, register_name(address), data, expected));
  endtask

  // irq is registered: give it a few cycles after the last change
  task automatic expect_irq(input logic [31:0] error_bits, input string context_text);
    logic expected;

    repeat (4) @(posedge clk);
    expected = |(error_bits[4:0] & ~irq_mask_value[4:0]);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b with ERROR 0x%02h and IRQ_MASK 0x%02h", context_text, irq, error_bits[4:0], irq_mask_value[4:0]));
  endtask

  // Cases

  function automatic logic case_present(input string name);
    int handle;

    handle = $fopen($sformatf("tests/cases/%s/meta.hex", name), "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  logic [31:0] meta_words [16];

  task automatic load_case(input string name, output logic [31:0] meta [16]);
    for (int i = 0; i < 16; i++)
      meta_words[i] = 32'd0;
    if (!case_present(name)) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      finish_fail();
    end
    $readmemh($sformatf("tests/cases/%s/meta.hex", name), meta_words);
    u_source.load($sformatf("tests/cases/%s/in.hex", name));
    u_sink.load($sformatf("tests/cases/%s/out.hex", name));
    meta = meta_words;
    if (meta[0] > 65536 || meta[1] > 32768)
      fail($sformatf("case %s: %0d input and %0d output beats exceed the bench's arrays", name, meta[0], meta[1]));
  endtask

  // Waits for the whole stream, and fails when it stops moving for too long
  task automatic wait_stream(input string name, input logic [31:0] meta [16]);
    int quiet;
    int last_accepted;
    int last_received;

    quiet = 0;
    last_accepted = -1;
    last_received = -1;
    while (u_source.accepted < meta[0] || u_sink.received < meta[1]) begin
      @(posedge clk);
      if (u_source.accepted != last_accepted || u_sink.received != last_received) begin
        last_accepted = u_source.accepted;
        last_received = u_sink.received;
        quiet = 0;
      end else if (++quiet > QUIET_LIMIT) begin
        fail($sformatf("case %s: the stream stopped for %0d cycles with %0d of %0d input beats taken and %0d of %0d output beats out",
                       name, QUIET_LIMIT, u_source.accepted, meta[0], u_sink.received, meta[1]));
        finish_fail();
      end
    end
  endtask

  // STATUS busy (bit 0) and solving (bit 2) low
  task automatic wait_idle(input string name);
    logic [31:0] status;

    for (int poll = 0; poll < 4000; poll++) begin
      read_register(STATUS, status);
      if ((status & 32'h5) == 32'd0)
        return;
    end
    fail($sformatf("case %s: STATUS still 0x%02h after the stream ended and 4000 polls", name, status));
    finish_fail();
  endtask

  task automatic check_case_end(input string name, input logic [31:0] meta [16], input logic check_in_stalls);
    logic [31:0] error_bits;
    string where;

    where = $sformatf("case %s", name);
    wait_idle(name);
    read_register(ERROR, error_bits);
    if (error_bits !== meta[4])
      fail($sformatf("%s: ERROR reads 0x%08h, expected 0x%08h", where, error_bits, meta[4]));
    expect_register(LINES_DONE, meta[5], where);
    expect_register(LINES_SKIPPED, meta[6], where);
    expect_register(SOLVES, meta[7], where);
    read_register(STATUS, error_bits);
    if ((error_bits & 32'hF8) !== meta[8])
      fail($sformatf("%s: STATUS reads 0x%08h, expected bits 7:3 of 0x%02h", where, error_bits, meta[8]));
    expect_register(OUT_STALLS, u_sink.stalls, where);
    if (check_in_stalls)
      expect_register(IN_STALLS, u_source.stalls, where);
    expect_irq(meta[4], where);
  endtask

  task automatic start_stream(input logic [31:0] meta [16], input logic with_stalls);
    u_sink.start(meta[1], with_stalls);
    u_source.start(meta[0], with_stalls);
  endtask

  // Register reads alongside the traffic. Counters never fall, sticky error
  // bits can only be those of the case's end, and STATUS[7] is set exactly
  // when neither set is valid. With disturb set, TIKHONOV and PIVOT_FLOOR are
  // overwritten once a solve runs, which must not change that solve.
  logic monitor_stop;
  logic monitor_running;
  int   monitor_solves_seen;

  task automatic monitor_registers(input string name, input logic [31:0] meta [16], input logic disturb);
    logic [31:0] data;
    logic [31:0] last_done;
    logic [31:0] last_skipped;
    logic [31:0] last_solves;
    logic [7:0]  status;
    logic        disturbed;

    last_done = 32'd0;
    last_skipped = 32'd0;
    last_solves = 32'd0;
    disturbed = 1'b0;
    monitor_solves_seen = 0;
    monitor_running = 1'b1;
    while (!monitor_stop) begin
      u_ring.access(1'b0, STATUS, 32'd0, data, status);
      if (status != 8'd0)
        fail($sformatf("case %s: STATUS read during traffic answered status %0d", name, status));
      else if (data[31:8] != 24'd0 || data[7] != !(data[3] || data[4]))
        fail($sformatf("case %s: STATUS reads 0x%08h during traffic", name, data));
      if (status == 8'd0 && data[2]) begin
        monitor_solves_seen++;
        if (disturb && !disturbed) begin
          write_register(TIKHONOV, 32'h7F000000);
          write_register(PIVOT_FLOOR, 32'h7F000000);
          disturbed = 1'b1;
        end
      end
      u_ring.access(1'b0, ERROR, 32'd0, data, status);
      if (status == 8'd0 && (data & ~meta[4]) != 32'd0)
        fail($sformatf("case %s: ERROR reads 0x%08h during traffic, expected bits of 0x%08h only", name, data, meta[4]));
      u_ring.access(1'b0, LINES_DONE, 32'd0, data, status);
      if (status == 8'd0 && (data < last_done || data > meta[5]))
        fail($sformatf("case %s: LINES_DONE reads %0d during traffic after %0d, %0d at the end", name, data, last_done, meta[5]));
      last_done = data;
      u_ring.access(1'b0, LINES_SKIPPED, 32'd0, data, status);
      if (status == 8'd0 && (data < last_skipped || data > meta[6]))
        fail($sformatf("case %s: LINES_SKIPPED reads %0d during traffic after %0d, %0d at the end", name, data, last_skipped, meta[6]));
      last_skipped = data;
      u_ring.access(1'b0, SOLVES, 32'd0, data, status);
      if (status == 8'd0 && (data[15:0] < last_solves[15:0] || data[31:16] < last_solves[31:16]
                             || data[15:0] > meta[7][15:0] || data[31:16] > meta[7][31:16]))
        fail($sformatf("case %s: SOLVES reads 0x%08h during traffic after 0x%08h, 0x%08h at the end", name, data, last_solves, meta[7]));
      last_solves = data;
    end
    if (disturb && !disturbed)
      fail($sformatf("case %s: no solve was seen running, so the solve's copy of TIKHONOV and PIVOT_FLOOR went untested", name));
    monitor_running = 1'b0;
  endtask

  task automatic run_case(input string name, input logic with_stalls);
    logic [31:0] meta [16];

    load_case(name, meta);
    write_register(TIKHONOV, meta[2]);
    write_register(PIVOT_FLOOR, meta[3]);
    monitor_stop = 1'b0;
    monitor_running = 1'b1;
    fork
      monitor_registers(name, meta, with_stalls);
    join_none
    start_stream(meta, with_stalls);
    wait_stream(name, meta);
    monitor_stop = 1'b1;
    wait (!monitor_running);
    check_case_end(name, meta, 1'b1);
    $display("[%0t] case %s: %0d beats in, %0d out, %0d lines", $realtime, name, meta[0], meta[1], meta[9]);
  endtask

  // Generated input lines for the register runs: {gap, tlast, tuser, tdata}
  function automatic logic [159:0] line_beat(input int line, input logic cal, input int beat, input logic last);
    logic [127:0] data;
    logic [11:0]  user;

    data = {4{beat[15:0], 8'(line), 8'h5A}};
    user = {cal, 8'(line), 3'(beat / 64)};
    return {16'd0, 3'd0, last, user, data};
  endfunction

  task automatic send_line(input int line, input logic cal, input int beats);
    for (int beat = 0; beat < beats; beat++)
      u_source.put(beat, line_beat(line, cal, beat, beat == beats - 1));
    u_source.start(beats, 1'b0);
  endtask

  // Whole lines first, first + 1, ... with correct tags
  task automatic send_lines(input int first, input int count, input logic cal);
    for (int line = 0; line < count; line++)
      for (int beat = 0; beat < 512; beat++)
        u_source.put(512 * line + beat, line_beat(first + line, cal, beat, beat == 511));
    u_source.start(512 * count, 1'b0);
  endtask

  task automatic wait_input(input int cycles, input string what);
    for (int cycle = 0; cycle < cycles && u_source.accepted < u_source.count; cycle++)
      @(posedge clk);
    if (u_source.accepted < u_source.count)
      fail($sformatf("%s: %0d of %0d input beats taken after %0d cycles", what, u_source.accepted, u_source.count, cycles));
  endtask

  // +test=workload

  task automatic test_workload();
    int interval;
    int longest;

    reset_both();
    run_case("workload", 1'b0);
    check_workload_input();
    if (u_sink.lines < 4) begin
      fail($sformatf("workload: %0d missing lines came out, too few for a steady interval", u_sink.lines));
      return;
    end
    longest = 0;
    for (int line = 2; line < u_sink.lines; line++) begin
      interval = u_sink.line_end_cycle[line] - u_sink.line_end_cycle[line - 1];
      $display("line %0d of the workload: %0d cycles after the one before", line + 1, interval);
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE line_cycles %0d", longest);
    $display("FIGURE synthesis_from_ns %0.1f", u_sink.first_beat_ns);
    $display("FIGURE synthesis_to_ns %0.1f", u_sink.last_line_ns);
  endtask

  // The input timing of the workload as the interface gives it: for each line, the
  // cycles from the last beat of the line before to its first beat, and from its
  // first beat to its last. Lines 10 to 12 take a beat every cycle, 14 loses cycles
  // to the triple's reads of the window, 16 waits for the first set, and from 20 on
  // a line waits for a slot and loads during synthesis.
  localparam int WORKLOAD_WAIT [10] = '{0, 7, 7, 7, 105004, 9, 10944, 11702, 11702, 11702};
  localparam int WORKLOAD_TAKEN [10] = '{512, 512, 512, 545, 581, 766, 587, 587, 587, 587};

  task automatic check_workload_input();
    int wait_cycles;
    int taken;

    for (int line = 0; line < 10; line++) begin
      wait_cycles = line > 0 ? u_source.line_first[line] - u_source.line_last[line - 1] : 0;
      taken = u_source.line_last[line] - u_source.line_first[line] + 1;
      if (wait_cycles != WORKLOAD_WAIT[line] || taken != WORKLOAD_TAKEN[line])
        fail($sformatf("workload: input line %0d after a wait of %0d cycles and taken in %0d, expected %0d and %0d",
                       line, wait_cycles, taken, WORKLOAD_WAIT[line], WORKLOAD_TAKEN[line]));
    end
  endtask

  // +test=stalls

  task automatic test_stalls();
    logic        done;
    logic [31:0] data;
    logic [7:0]  status;

    reset_both();
    u_source.seed(seed);
    u_sink.seed(seed);
    done = 1'b0;
    fork
      begin
        run_case("workload", 1'b1);
        done = 1'b1;
      end
      // a second master of ring reads in the middle of the traffic
      while (!done) begin
        u_ring.access(1'b0, ID, 32'd0, data, status);
        if (status != 8'd0 || data !== ID_VALUE)
          fail($sformatf("ID read during traffic: status %0d, 0x%08h", status, data));
      end
      // CTRL.run at 0 in mid-synthesis, then one output stall longer than a line
      begin
        while (u_sink.lines < 2)
          @(posedge clk);
        pause_synthesis();
        while (u_sink.lines < 4)
          @(posedge clk);
        u_sink.block(20000);
      end
    join
    if (u_sink.long_stalls < 5)
      fail($sformatf("stalls: only %0d random output stalls of 100 cycles or more, too few to stop the lanes", u_sink.long_stalls));
    $display("stalls: %0d output stall cycles, %0d of them 100 cycles or longer, the longest %0d; %0d input stall cycles",
             u_sink.stalls, u_sink.long_stalls, u_sink.longest_stall, u_source.stalls);
  endtask

  // With CTRL.run at 0 the running job finishes and no queued job starts. The
  // job after the running one may already have been handed to the lanes, since
  // lines follow with no idle cycle, so up to two lines of beats may still
  // come. The input stops at a line boundary.
  task automatic pause_synthesis();
    int received [3];
    int accepted [3];

    write_register(CTRL, 32'h0);
    received[0] = u_sink.received;
    accepted[0] = u_source.accepted;
    repeat (40000) @(posedge clk);
    received[1] = u_sink.received;
    accepted[1] = u_source.accepted;
    repeat (10000) @(posedge clk);
    received[2] = u_sink.received;
    accepted[2] = u_source.accepted;
    if (received[1] - received[0] > 2 * 1024 + 48 || received[2] != received[1])
      fail($sformatf("CTRL.run at 0: %0d output beats in the first 40,000 cycles and %0d in the next 10,000",
                     received[1] - received[0], received[2] - received[1]));
    if (accepted[2] != accepted[1] || accepted[1] % 512 != 0)
      fail($sformatf("CTRL.run at 0: the input stopped after beat %0d and took %0d more", accepted[1], accepted[2] - accepted[1]));
    write_register(CTRL, 32'h1);
  endtask

  // +test=extremes: CTRL.run at 0 for a while as line 10 loads, so that the
  // input stops at the first beat of line 12 between one-cycle gaps

  task automatic test_extremes();
    reset_both();
    fork
      run_case("extremes", 1'b0);
      begin
        while (u_source.accepted < 6 * 512 + 100)
          @(posedge clk);
        write_register(CTRL, 32'h0);
        repeat (3000) @(posedge clk);
        if (u_source.accepted % 512 != 0)
          fail($sformatf("extremes: CTRL.run at 0 left the input at beat %0d, inside a line", u_source.accepted));
        write_register(CTRL, 32'h1);
      end
    join
  endtask

  // +test=reset_core

  task automatic test_reset_core();
    logic [31:0] meta_a [16];
    logic [31:0] meta_b [16];
    logic [31:0] data;
    logic [7:0]  status;
    int          point;
    int          tries;

    reset_both();
    load_case("reset_core_b", meta_b);
    load_case("reset_core_a", meta_a);
    write_register(TIKHONOV, meta_a[2]);
    write_register(PIVOT_FLOOR, meta_a[3]);
    start_stream(meta_a, 1'b0);
    point = meta_a[10];
    if (point > 0) begin
      for (int cycle = 0; u_source.accepted < point; cycle++) begin
        if (cycle > QUIET_LIMIT) begin
          fail($sformatf("case reset_core_a: %0d of %0d input beats taken after %0d cycles", u_source.accepted, point, QUIET_LIMIT));
          finish_fail();
        end
        @(posedge clk);
      end
    end else begin
      wait_stream("reset_core_a", meta_a);
      wait_idle("reset_core_a");
    end

    // Reset in mid-traffic: the beats seen so far were checked as a prefix of
    // the expected output, and the source keeps its next beat on offer.
    core_reset_on();
    $display("[%0t] core reset after %0d input beats and %0d output beats", $realtime, u_source.accepted, u_sink.received);
    u_ring.access(1'b1, TIKHONOV, 32'h13579BDF, data, status);
    if (status != 8'd1)
      fail($sformatf("write during the core reset answered status %0d, not 1", status));
    u_ring.access(1'b0, TIKHONOV, 32'd0, data, status);
    if (status != 8'd1)
      fail($sformatf("read during the core reset answered status %0d, not 1", status));
    load_case("reset_core_b", meta_b);
    u_source.skip_first_gap = 1'b1;
    core_reset_off();

    // A beat and a ring access offered in the first cycle after the reset
    start_stream(meta_b, 1'b0);
    u_ring.access(1'b0, TIKHONOV, 32'd0, data, status);
    for (tries = 0; status == 8'd1 && tries < 20; tries++)
      u_ring.access(1'b0, TIKHONOV, 32'd0, data, status);
    if (status != 8'd0)
      fail($sformatf("TIKHONOV read after the core reset answered status %0d", status));
    else if (data !== TIKHONOV_RESET)
      fail($sformatf("TIKHONOV reads 0x%08h after the core reset, so the write during the reset took effect", data));
    write_register(TIKHONOV, meta_b[2]);
    write_register(PIVOT_FLOOR, meta_b[3]);
    u_source.skip_first_gap = 1'b0;
    wait_stream("reset_core_b", meta_b);
    check_case_end("reset_core_b", meta_b, 1'b1);
    $display("[%0t] case reset_core_b: %0d beats in, %0d out", $realtime, meta_b[0], meta_b[1]);
  endtask

  // +test=reset_ring

  task automatic test_reset_ring();
    logic [31:0] held_tikhonov;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  bytes [7];
    logic        dropped;
    int          tag;
    int          start;
    int          cut;

    reset_both();
    write_register(PIVOT_FLOOR, 32'h3E99999A);
    write_register(IRQ_MASK, 32'h00000014);
    held_tikhonov = 32'h3B03126F;
    write_register(TIKHONOV, held_tikhonov);
    send_line(7, 1'b0, 1);
    wait_input(200, "single-beat line");
    expect_register(ERROR, 32'h1, "tag error before the ring resets");

    // Cut a write at byte `cut` of the frame as the node takes it: up to byte 5
    // the request cannot have risen; later the handshake may complete.
    for (int round = 0; round < 12; round++) begin
      cut = round + 1;
      value = 32'h40000000 + round * 32'h01010101;
      u_ring.send_frame(8'd0, {1'b1, TIKHONOV}, value, 8'h00, 7, tag);
      u_ring.wait_sent(tag, start);
      while (u_ring.edge_count <= start + cut)
        @(posedge ring_clk);
      ring_reset_on();
      repeat (2 + round % 3) @(posedge ring_clk);
      ring_reset_off();
      // first cycle in which the node is out of reset
      @(posedge ring_clk);
      @(posedge ring_clk);
      u_ring.access(1'b0, TIKHONOV, 32'd0, data, status);
      if (status != 8'd0)
        fail($sformatf("read in the first cycle after a ring reset answered status %0d", status));
      else if (data === value && cut <= 5)
        fail($sformatf("a write cut by a ring reset at byte %0d took effect", cut));
      else if (data !== value && data !== held_tikhonov)
        fail($sformatf("TIKHONOV reads 0x%08h after a ring reset, expected 0x%08h or 0x%08h", data, held_tikhonov, value));
      if (data === value)
        held_tikhonov = value;
      expect_register(PIVOT_FLOOR, 32'h3E99999A, "after a ring reset");
      expect_register(IRQ_MASK, 32'h00000014, "after a ring reset");
      expect_register(CTRL, 32'h1, "after a ring reset");
      expect_register(ERROR, 32'h1, "after a ring reset");
      expect_register(IN_STALLS, u_source.stalls, "after a ring reset");
    end

    // a read cut by a ring reset, then a write in the first cycle after it
    u_ring.send_frame(8'd0, {1'b0, PIVOT_FLOOR}, 32'd0, 8'h00, 7, tag);
    u_ring.wait_sent(tag, start);
    while (u_ring.edge_count <= start + 8)
      @(posedge ring_clk);
    ring_reset_on();
    ring_reset_off();
    @(posedge ring_clk);
    @(posedge ring_clk);
    u_ring.access(1'b1, TIKHONOV, 32'h3C23D70A, data, status);
    if (status != 8'd0)
      fail($sformatf("write in the first cycle after a ring reset answered status %0d", status));
    expect_register(TIKHONOV, 32'h3C23D70A, "write after a ring reset");
    expect_register(ID, ID_VALUE, "after a ring reset");
    expect_irq(32'h1, "after the ring resets");
  endtask

  // +test=ring

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  status;
    logic [7:0]  bytes [7];
    logic        dropped;
    int          tags [4];
    logic [6:0]  read_only [7];

    reset_both();

    // reset values
    expect_register(ID, ID_VALUE, "reset value");
    expect_register(CTRL, 32'h1, "reset value");
    expect_register(TIKHONOV, TIKHONOV_RESET, "reset value");
    expect_register(PIVOT_FLOOR, PIVOT_FLOOR_RESET, "reset value");
    expect_register(STATUS, 32'h80, "reset value");
    expect_register(ERROR, 32'h0, "reset value");
    expect_register(IRQ_MASK, 32'h0, "reset value");
    expect_register(LINES_DONE, 32'h0, "reset value");
    expect_register(LINES_SKIPPED, 32'h0, "reset value");
    expect_register(OUT_STALLS, 32'h0, "reset value");
    expect_register(IN_STALLS, 32'h0, "reset value");
    expect_register(SOLVES, 32'h0, "reset value");
    expect_irq(32'h0, "after reset");

    // read-write registers and their unused bits
    for (int i = 0; i < 4; i++) begin
      value = (i == 0) ? 32'hFFFFFFFF : (i == 1) ? 32'h00000000 : (i == 2) ? 32'hA5A5A5A5 : 32'h5A5A5A5A;
      write_register(TIKHONOV, value);
      write_register(PIVOT_FLOOR, ~value);
      write_register(IRQ_MASK, value);
      expect_register(TIKHONOV, value, "read back");
      expect_register(PIVOT_FLOOR, ~value, "read back");
      expect_register(IRQ_MASK, value & 32'h1F, "read back");
    end
    write_register(IRQ_MASK, 32'h0);
    write_register(CTRL, 32'hFFFFFFFC);
    expect_register(CTRL, 32'h0, "run cleared");
    write_register(CTRL, 32'hFFFFFFFF);
    expect_register(CTRL, 32'h1, "clear reads 0");

    // read-only registers keep their values
    read_only = '{ID, STATUS, LINES_DONE, LINES_SKIPPED, OUT_STALLS, IN_STALLS, SOLVES};
    for (int i = 0; i < 7; i++) begin
      read_register(read_only[i], value);
      write_register(read_only[i], ~value);
      expect_register(read_only[i], value, "write to a read-only register");
    end

    // every unmapped address, and no register that it could alias changes
    for (int address = 7'h0C; address <= 7'h7F; address++) begin
      u_ring.access(1'b1, 7'(address), 32'hFFFFFFFF, data, status);
      if (status != 8'd2)
        fail($sformatf("write to unmapped 0x%02h answered status %0d, not 2", address, status));
      u_ring.access(1'b0, 7'(address), 32'd0, data, status);
      if (status != 8'd2 || data !== 32'd0)
        fail($sformatf("read of unmapped 0x%02h answered status %0d with 0x%08h, not 2 with 0", address, status, data));
    end
    expect_register(CTRL, 32'h1, "after unmapped writes");
    expect_register(TIKHONOV, 32'h5A5A5A5A, "after unmapped writes");
    expect_register(PIVOT_FLOOR, 32'hA5A5A5A5, "after unmapped writes");
    expect_register(ERROR, 32'h0, "after unmapped writes");
    expect_register(IRQ_MASK, 32'h0, "after unmapped writes");

    // reads directly after writes, in back-to-back frames
    for (int i = 0; i < 6; i++) begin
      value = 32'h3F000000 ^ (i * 32'h00A3C5E7);
      u_ring.send_frame(8'd0, {1'b1, TIKHONOV}, value, 8'h5C, 7, tags[0]);
      u_ring.send_frame(8'd0, {1'b0, TIKHONOV}, 32'hDEADBEEF, 8'h5C, 7, tags[1]);
      u_ring.send_frame(8'd0, {1'b1, PIVOT_FLOOR}, ~value, 8'h5C, 7, tags[2]);
      u_ring.send_frame(8'd0, {1'b0, PIVOT_FLOOR}, 32'h01234567, 8'h5C, 7, tags[3]);
      for (int frame = 0; frame < 4; frame++) begin
        u_ring.wait_frame(tags[frame], bytes, dropped);
        data = {bytes[5], bytes[4], bytes[3], bytes[2]};
        if (dropped || bytes[6] != 8'd0)
          fail($sformatf("back-to-back frame %0d answered status %0d", frame, bytes[6]));
        else if (frame == 1 && data !== value)
          fail($sformatf("read right after a write returned 0x%08h, expected 0x%08h", data, value));
        else if (frame == 3 && data !== ~value)
          fail($sformatf("read right after a write returned 0x%08h, expected 0x%08h", data, ~value));
      end
    end

    // frames for other nodes pass unexecuted with the hop count less one
    value = 32'h3F000000 ^ (5 * 32'h00A3C5E7);
    for (int hop = 1; hop < 256; hop = hop * 3) begin
      u_ring.send_frame(8'(hop), {1'b1, TIKHONOV}, 32'h11111111 * hop, 8'h77, 7, tags[0]);
      u_ring.wait_frame(tags[0], bytes, dropped);
      if (bytes[6] != 8'h77)
        fail($sformatf("frame with hop count %0d: status byte 0x%02h, not passed unchanged", hop, bytes[6]));
      u_ring.send_frame(8'(hop), {1'b0, TIKHONOV}, 32'hCAFEF00D, 8'h77, 7, tags[0]);
      u_ring.wait_frame(tags[0], bytes, dropped);
      if ({bytes[5], bytes[4], bytes[3], bytes[2]} !== 32'hCAFEF00D)
        fail($sformatf("read with hop count %0d was executed", hop));
    end
    u_ring.send_frame(8'd255, {1'b1, TIKHONOV}, 32'h0, 8'h77, 7, tags[0]);
    u_ring.wait_frame(tags[0], bytes, dropped);
    expect_register(TIKHONOV, value, "after frames for other nodes");

    // A strobe in the middle of a frame starts a new one, and the old one
    // passes on unexecuted: a write is lost, a read returns no data. The
    // checker holds every byte of a cut frame to its input.
    for (int cut = 1; cut <= 6; cut++) begin
      if (cut <= 5)
        u_ring.send_frame(8'd0, {1'b1, TIKHONOV}, 32'h7F7F0000 + cut, 8'h00, cut, tags[0]);
      u_ring.send_frame(8'd0, {1'b0, TIKHONOV}, 32'h6E6E0000 + cut, 8'h00, cut, tags[2]);
      u_ring.send_frame(8'd0, {1'b0, TIKHONOV}, 32'h0, 8'h00, 7, tags[1]);
      u_ring.wait_frame(tags[1], bytes, dropped);
      data = {bytes[5], bytes[4], bytes[3], bytes[2]};
      if (bytes[6] != 8'd0 || data !== value)
        fail($sformatf("frames cut after %0d bytes: the next read answered status %0d with 0x%08h, expected 0x%08h", cut, bytes[6], data, value));
    end

    // sticky errors, write-one-to-clear and the interrupt mask
    send_line(0, 1'b0, 1);
    wait_input(200, "single-beat line");
    expect_register(ERROR, 32'h1, "line with tlast on its first beat");
    expect_irq(32'h1, "tag error");
    send_line(3, 1'b0, 512);
    wait_input(2000, "odd line with cal 0");
    repeat (50) @(posedge clk);
    expect_register(ERROR, 32'h3, "odd line with cal 0");
    expect_irq(32'h3, "sequence error");
    write_register(IRQ_MASK, 32'h1);
    expect_irq(32'h3, "tag masked");
    write_register(IRQ_MASK, 32'h3);
    expect_irq(32'h3, "both masked");
    write_register(IRQ_MASK, 32'h2);
    expect_irq(32'h3, "sequence masked");
    write_register(ERROR, 32'h0);
    expect_register(ERROR, 32'h3, "write of 0 to ERROR");
    write_register(ERROR, 32'h1);
    expect_register(ERROR, 32'h2, "ERROR bit 0 cleared");
    expect_irq(32'h2, "tag cleared");
    write_register(IRQ_MASK, 32'h0);
    expect_irq(32'h2, "mask removed");
    write_register(ERROR, 32'hFFFFFFFF);
    expect_register(ERROR, 32'h0, "ERROR cleared");
    expect_irq(32'h0, "all cleared");

    // CTRL.run at 0 holds the next line at its first beat
    write_register(CTRL, 32'h0);
    send_line(0, 1'b0, 512);
    repeat (400) @(posedge clk);
    if (u_source.accepted != 0)
      fail($sformatf("%0d beats taken while CTRL.run is 0", u_source.accepted));
    write_register(CTRL, 32'h1);
    wait_input(3000, "line after CTRL.run set");
    repeat (50) @(posedge clk);
    expect_register(IN_STALLS, u_source.stalls, "line held by CTRL.run");
    expect_register(ERROR, 32'h0, "line held by CTRL.run");
    expect_register(LINES_SKIPPED, 32'h0, "line held by CTRL.run");

    // Line 2 without tlast on beat 511 is dropped there, and its beats up to
    // the one with tlast are discarded. It does not count as loaded, so line 4
    // follows line 0: a sequence error, with lines 1 and 3 passed over.
    for (int beat = 0; beat < 520; beat++)
      u_source.put(beat, line_beat(2, 1'b0, beat < 512 ? beat : 511, beat == 519));
    for (int beat = 0; beat < 512; beat++)
      u_source.put(520 + beat, line_beat(4, 1'b0, beat, beat == 511));
    u_source.start(1032, 1'b0);
    wait_input(4000, "line 2 with tlast on beat 519, and line 4");
    repeat (50) @(posedge clk);
    read_register(ERROR, data);
    if (data[1:0] != 2'b11)
      fail($sformatf("line 2 with tlast on beat 519, then line 4: ERROR reads 0x%08h, expected tag and seq", data));
    expect_register(LINES_SKIPPED, 32'h2, "line 2 with tlast on beat 519, then line 4");
    expect_register(IN_STALLS, u_source.stalls, "line 2 with tlast on beat 519, then line 4");
  endtask

  // +test=errors

  task automatic test_errors();
    string names [5];
    logic [31:0] meta [16];
    logic [31:0] error_bits;

    names = '{"err_tag", "err_seq", "err_pivot", "err_no_triple", "err_no_weights"};
    reset_both();
    for (int i = 0; i < 5; i++) begin
      if (i > 0)
        reset_core();
      run_case(names[i], 1'b0);
      load_case(names[i], meta);
      error_bits = meta[4];
      if (error_bits == 32'd0) begin
        fail($sformatf("case %s sets no sticky bit", names[i]));
        continue;
      end
      write_register(IRQ_MASK, error_bits);
      expect_irq(error_bits, $sformatf("case %s, all set bits masked", names[i]));
      write_register(IRQ_MASK, 32'h0);
      expect_irq(error_bits, $sformatf("case %s, unmasked", names[i]));
      write_register(ERROR, error_bits);
      expect_register(ERROR, 32'h0, $sformatf("case %s, cleared", names[i]));
      expect_irq(32'h0, $sformatf("case %s, cleared", names[i]));
    end

    // CTRL.clear after a triple: the solve that line 14 starts has no triple.
    // A triple takes 53,250 cycles, so 64,000 leave a fifth in hand.
    reset_core();
    u_sink.start(0, 1'b0);
    send_lines(10, 3, 1'b1);
    wait_input(3000, "ACS lines 10 to 12");
    repeat (64000) @(posedge clk);
    write_register(CTRL, 32'h3);
    send_lines(14, 1, 1'b0);
    wait_input(QUIET_LIMIT, "line 14 after CTRL.clear");
    wait_idle("CTRL.clear");
    read_register(ERROR, error_bits);
    if (!error_bits[3])
      fail($sformatf("CTRL.clear after a triple: ERROR reads 0x%08h, no_triple not set", error_bits));
    expect_register(SOLVES, 32'h00010000, "CTRL.clear after a triple");
    expect_register(LINES_DONE, 32'h0, "CTRL.clear after a triple");
    if (u_sink.received != 0)
      fail($sformatf("CTRL.clear after a triple: %0d output beats", u_sink.received));

    // No pivot is at least a NaN floor. A floor of 1.5, far below these
    // lines' pivots, passes them all, and missing line 13 comes out in the
    // order of the synthesis schedule (its data is not known here).
    for (int i = 0; i < 2; i++) begin
      reset_core();
      if (i == 0)
        u_sink.start(0, 1'b0);
      else
        u_sink.start_line(13);
      write_register(PIVOT_FLOOR, i == 0 ? 32'h7FC00000 : 32'h3FC00000);
      send_lines(10, 3, 1'b1);
      wait_input(3000, "ACS lines 10 to 12");
      send_lines(14, 1, 1'b0);
      wait_input(QUIET_LIMIT, "line 14 after a triple");
      wait_idle("PIVOT_FLOOR");
      read_register(ERROR, error_bits);
      if (i == 0 && error_bits[3:2] != 2'b01)
        fail($sformatf("PIVOT_FLOOR NaN: ERROR reads 0x%08h, expected pivot and not no_triple", error_bits));
      if (i == 1 && error_bits != 32'd0)
        fail($sformatf("PIVOT_FLOOR 1.5: ERROR reads 0x%08h, expected 0", error_bits));
      expect_register(SOLVES, i == 0 ? 32'h00010000 : 32'h00000001, "PIVOT_FLOOR");
      if (i == 1) begin
        expect_register(LINES_DONE, 32'h1, "PIVOT_FLOOR 1.5");
        if (u_sink.received != 1024)
          fail($sformatf("PIVOT_FLOOR 1.5: %0d beats of line 13 came out, not 1024", u_sink.received));
      end
    end

    // ACS lines of zeros with no Tikhonov term: the first pivot is +0, which
    // is not a positive normal number, although it is above a floor of -1
    reset_core();
    u_sink.start(0, 1'b0);
    write_register(TIKHONOV, 32'h00000000);
    write_register(PIVOT_FLOOR, 32'hBF800000);
    for (int beat = 0; beat < 3 * 512; beat++)
      u_source.put(beat, {line_beat(10 + beat / 512, 1'b1, beat % 512, beat % 512 == 511) >> 128, 128'd0});
    u_source.start(3 * 512, 1'b0);
    wait_input(3000, "ACS lines of zeros");
    send_lines(14, 1, 1'b0);
    wait_input(QUIET_LIMIT, "line 14 after a triple of zeros");
    wait_idle("zero pivot");
    read_register(ERROR, error_bits);
    if (error_bits[3:2] != 2'b01)
      fail($sformatf("pivot of +0 with PIVOT_FLOOR -1: ERROR reads 0x%08h, expected pivot and not no_triple", error_bits));
    expect_register(SOLVES, 32'h00010000, "pivot of +0 with PIVOT_FLOOR -1");
  endtask

  // +test=edges, swap, frames, cal_twice: the case up to a share of its input,
  // a core reset, and the whole case again. The output before the reset is
  // checked as a prefix, and the second pass must not see anything of the
  // first (the SRAMs keep their contents through the reset).

  task automatic test_rerun(input string name, input int percent);
    logic [31:0] meta [16];
    int          point;

    reset_both();
    load_case(name, meta);
    write_register(TIKHONOV, meta[2]);
    write_register(PIVOT_FLOOR, meta[3]);
    start_stream(meta, 1'b0);
    point = meta[0] * percent / 100;
    for (int cycle = 0; u_source.accepted < point; cycle++) begin
      if (cycle > QUIET_LIMIT) begin
        fail($sformatf("case %s: %0d of %0d input beats taken after %0d cycles", name, u_source.accepted, point, QUIET_LIMIT));
        finish_fail();
      end
      @(posedge clk);
    end
    $display("[%0t] case %s: core reset after %0d input beats and %0d output beats", $realtime, name, u_source.accepted, u_sink.received);
    core_reset_on();
    u_source.stop();
    repeat (12) @(posedge clk);
    core_reset_off();
    wait_core_ready();
    run_case(name, 1'b0);
  endtask

  // +test=short_reset

  task automatic test_short_reset();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  bytes [7];
    logic        dropped;
    int          tag;
    int          start;
    int          zero_status;
    int          one_status;

    reset_both();
    zero_status = 0;
    one_status = 0;
    // The write's request rises about six ring cycles after its first byte and
    // its status leaves at 18. Sweep a reset of three core cycles over that span
    // in steps of 3 core cycles, which walk through the ring clock's phases.
    for (int delay = 0; delay < 100; delay += 3) begin
      value = 32'h41000000 + delay;
      u_ring.send_frame(8'd0, {1'b1, TIKHONOV}, value, 8'h00, 7, tag);
      u_ring.wait_sent(tag, start);
      repeat (delay) @(posedge clk);
      core_reset_on();
      repeat (2) @(posedge clk);
      core_reset_off();
      u_ring.wait_frame(tag, bytes, dropped);
      if (dropped || bytes[6] > 8'd1)
        fail($sformatf("write with a core reset %0d cycles in answered status %0d", delay, bytes[6]));
      if (bytes[6] == 8'd0)
        zero_status++;
      else
        one_status++;
      wait_core_ready();
      // Any effect of the write had to land before the reset, which restored
      // the reset value: a later value means the write landed after it.
      expect_register(TIKHONOV, TIKHONOV_RESET, $sformatf("write with status %0d and a core reset %0d cycles in", bytes[6], delay));
      write_register(TIKHONOV, value ^ 32'hFF);
      expect_register(TIKHONOV, value ^ 32'hFF, "write after a short core reset");
      write_register(TIKHONOV, TIKHONOV_RESET);
    end
    $display("short_reset: %0d writes done before the reset, %0d answered core in reset", zero_status, one_status);
    if (zero_status == 0 || one_status == 0)
      fail("short_reset: the sweep did not reach both outcomes");
    stopped_clock();
  endtask

  // The core clock stops at points of a read and of a write, for 6 to 40 ring
  // cycles, so that some answers come while the frame's data bytes leave the
  // node. An access either completes or answers status 3, a read then with
  // data 0 and never with part of its data. Once the clock runs again, the
  // old handshake ends and the next access completes.
  task automatic stopped_clock();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] held;
    logic [7:0]  bytes [7];
    logic        dropped;
    logic        write_access;
    logic [7:0]  status;
    int          tag;
    int          start;
    int          timeouts;
    int          delay;
    int          length;

    timeouts = 0;
    held = 32'h3D4CCCCD;
    write_register(TIKHONOV, held);
    for (int round = 0; round < 60; round++) begin
      delay = round / 6;
      length = round % 6 == 5 ? 40 : 6 + 2 * (round % 6);
      write_access = round % 2;
      value = 32'h3E000000 + round;
      u_ring.send_frame(8'd0, {write_access, TIKHONOV}, write_access ? value : 32'h0, 8'h00, 7, tag);
      u_ring.wait_sent(tag, start);
      repeat (delay) @(posedge ring_clk);
      clock_held = 1'b1;
      repeat (length) @(posedge ring_clk);
      clock_held = 1'b0;
      u_ring.wait_frame(tag, bytes, dropped);
      data = {bytes[5], bytes[4], bytes[3], bytes[2]};
      if (bytes[6] == 8'd3) begin
        timeouts++;
        if (!write_access && data !== 32'd0)
          fail($sformatf("read with the core clock stopped %0d ring cycles in: status 3 with data 0x%08h", delay, data));
      end else if (bytes[6] != 8'd0) begin
        fail($sformatf("%s with the core clock stopped %0d ring cycles in: status %0d", write_access ? "write" : "read", delay, bytes[6]));
      end else if (!write_access && data !== held) begin
        fail($sformatf("read with the core clock stopped %0d ring cycles in: 0x%08h, expected 0x%08h", delay, data, held));
      end
      // the interface sets no time for the old handshake to end: allow a few tries
      repeat (10) @(posedge ring_clk);
      u_ring.access(1'b0, TIKHONOV, 32'd0, data, status);
      for (int attempt = 0; attempt < 4 && status == 8'd3; attempt++)
        u_ring.access(1'b0, TIKHONOV, 32'd0, data, status);
      if (status != 8'd0)
        fail($sformatf("read after the core clock stopped %0d ring cycles into an access answered status %0d", delay, status));
      else if (write_access && bytes[6] == 8'd0 && data !== value)
        fail($sformatf("write with status 0 and the core clock stopped %0d ring cycles in: TIKHONOV reads 0x%08h", delay, data));
      else if (data !== held && !(write_access && data === value))
        fail($sformatf("TIKHONOV reads 0x%08h after the core clock stopped, expected 0x%08h or 0x%08h", data, held, value));
      held = data;
    end
    $display("short_reset: %0d of 60 accesses timed out with the core clock stopped", timeouts);
    if (timeouts == 0)
      fail("short_reset: no access timed out with the core clock stopped");
  endtask

  // Run selection

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    core_cycles = 0;
    core_since_release = 0;
    core_reset_seen = 1'b0;
    ring_reset_seen = 1'b0;
    irq_mask_value = 32'd0;
    started = 1'b0;
    clock_held = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    started = 1'b1;
    case (test)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "reset_core":  test_reset_core();
      "reset_ring":  test_reset_ring();
      "ring":        test_ring();
      "errors":      test_errors();
      "edges":       test_rerun("edges", 50);
      "swap":        test_rerun("swap", 70);
      "frames":      test_rerun("frames", 30);
      "cal_twice":   test_rerun("cal_twice", 60);
      "short_reset": test_short_reset();
      "extremes":    test_extremes();
      default:       fail($sformatf("no run named %s", test));
    endcase
    finish_pass();
  end
endmodule
