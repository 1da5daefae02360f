diff --git a/tb/kse_stream_sink.sv b/tb/kse_stream_sink.sv
index 893298f..67624f9 100644
--- a/tb/kse_stream_sink.sv
+++ b/tb/kse_stream_sink.sv
@@ -33,6 +33,9 @@ module kse_stream_sink (
   logic random_ready;
   logic [31:0] random_state;
   logic [31:0] draw;
+  // Outputs count only once the reset has acted: a bench that starts from random or all-ones
+  // state can see a falling clock edge at time 0 with the registers' start values on the port.
+  logic reset_seen = 1'b0;
 
   initial begin
     m_axis_tready = 1'b1;
@@ -82,6 +85,8 @@ module kse_stream_sink (
   // registers, so what is seen now is what that edge takes.
   always @(negedge clk) begin
     cycle++;
+    if (!rst_n)
+      reset_seen = 1'b1;
     if (blocked_left > 0) begin
       blocked_left--;
       m_axis_tready = 1'b0;
@@ -91,7 +96,7 @@ module kse_stream_sink (
       m_axis_tready = 1'b1;
     end
 
-    if (rst_n && m_axis_tvalid && !m_axis_tready) begin
+    if (reset_seen && rst_n && m_axis_tvalid && !m_axis_tready) begin
       stalls++;
       stall_run++;
       if (stall_run == 100)
@@ -101,7 +106,7 @@ module kse_stream_sink (
     end else begin
       stall_run = 0;
     end
-    if (rst_n && m_axis_tvalid && m_axis_tready) begin
+    if (reset_seen && rst_n && m_axis_tvalid && m_axis_tready) begin
       if (received >= count) begin
         errors++;
         $display("[%0t] output mismatch: beat %0d beyond the %0d expected: tdata 0x%016h tuser 0x%05h tlast %b",
diff --git a/tb/kse_tb.sv b/tb/kse_tb.sv
index 13846ac..56c6b80 100644
--- a/tb/kse_tb.sv
+++ b/tb/kse_tb.sv
@@ -14,6 +14,8 @@ module kse_tb;
   localparam logic [6:0] OUT_STALLS    = 7'h09;
   localparam logic [6:0] IN_STALLS     = 7'h0A;
   localparam logic [6:0] SOLVES        = 7'h0B;
+  localparam logic [6:0] EVENT         = 7'h0C;
+  localparam logic [6:0] EVENT_MASK    = 7'h0D;
 
   localparam logic [31:0] ID_VALUE          = 32'h4B534508;
   localparam logic [31:0] TIKHONOV_RESET    = 32'h3A83126F;
@@ -62,6 +64,9 @@ module kse_tb;
   logic  started;
   logic  clock_held;
   logic [31:0] irq_mask_value;
+  logic [31:0] event_mask_value;
+  int          release_edge;
+  int          stream_start_edge;
 
   kse dut (
     .clk            (clk),
@@ -192,6 +197,41 @@ module kse_tb;
     ring_reset_seen |-> !$isunknown(ring_out_frame))
     else $error("unknown value on ring_out_frame");
 
+  // Changes of irq, by the core edge after which they were seen. irq is
+  // registered, so a rise seen after edge N comes from bits set at edge N - 1.
+  logic irq_seen;
+  int   irq_rises;
+  int   irq_falls;
+  int   irq_rise_edge;
+  int   irq_fall_edge;
+
+  always @(negedge clk) begin
+    if (irq === 1'b1 && irq_seen !== 1'b1) begin
+      irq_rises++;
+      irq_rise_edge = core_cycles;
+    end else if (irq === 1'b0 && irq_seen === 1'b1) begin
+      irq_falls++;
+      irq_fall_edge = core_cycles;
+    end
+    irq_seen = irq;
+  end
+
+  // First edge at which the first beat of each input line was on offer
+  int   offer_edge [128];
+  int   rising_edges;
+  logic offer_open;
+
+  always @(posedge clk) begin
+    rising_edges++;
+    if (!s_axis_tvalid) begin
+      offer_open = 1'b0;
+    end else if (u_source.accepted % 512 == 0 && u_source.accepted / 512 < 128) begin
+      if (!offer_open)
+        offer_edge[u_source.accepted / 512] = rising_edges;
+      offer_open = !u_source.ready_seen;
+    end
+  end
+
   // Verdict
 
   function automatic void fail(string text);
@@ -245,12 +285,14 @@ module kse_tb;
     u_source.stalls = 0;
     u_sink.stalls = 0;
     irq_mask_value = 32'd0;
+    event_mask_value = 32'h3;
   endtask
 
   task automatic core_reset_off();
     @(posedge clk);
     #(period_ns * 0.15);
     rst_n = 1'b1;
+    release_edge = core_cycles;
   endtask
 
   task automatic ring_reset_on();
@@ -316,6 +358,8 @@ module kse_tb;
       OUT_STALLS:    return "OUT_STALLS";
       IN_STALLS:     return "IN_STALLS";
       SOLVES:        return "SOLVES";
+      EVENT:         return "EVENT";
+      EVENT_MASK:    return "EVENT_MASK";
       default:       return $sformatf("0x%02h", address);
     endcase
   endfunction
@@ -329,6 +373,8 @@ module kse_tb;
       fail($sformatf("write of 0x%08h to %s answered status %0d", data, register_name(address), status));
     if (address == IRQ_MASK)
       irq_mask_value = data;
+    if (address == EVENT_MASK)
+      event_mask_value = data;
   endtask
 
   task automatic read_register(input logic [6:0] address, output logic [31:0] data);
@@ -349,12 +395,15 @@ module kse_tb;
 
   // irq is registered: give it a few cycles after the last change
   task automatic expect_irq(input logic [31:0] error_bits, input string context_text);
-    logic expected;
+    logic [31:0] event_bits;
+    logic        expected;
 
+    read_register(EVENT, event_bits);
     repeat (4) @(posedge clk);
-    expected = |(error_bits[4:0] & ~irq_mask_value[4:0]);
+    expected = |(error_bits[4:0] & ~irq_mask_value[4:0]) || |(event_bits[1:0] & ~event_mask_value[1:0]);
     if (irq !== expected)
-      fail($sformatf("%s: irq is %b with ERROR 0x%02h and IRQ_MASK 0x%02h", context_text, irq, error_bits[4:0], irq_mask_value[4:0]));
+      fail($sformatf("%s: irq is %b with ERROR 0x%02h, IRQ_MASK 0x%02h, EVENT 0x%0h and EVENT_MASK 0x%0h", context_text, irq,
+                     error_bits[4:0], irq_mask_value[4:0], event_bits, event_mask_value[1:0]));
   endtask
 
   // Cases
@@ -443,9 +492,22 @@ module kse_tb;
     expect_irq(meta[4], where);
   endtask
 
+  // With stream_start_edge set, the stream starts after that core edge, between
+  // the source's falling edges
+  int stream_starts;
+
   task automatic start_stream(input logic [31:0] meta [16], input logic with_stalls);
+    if (stream_start_edge > 0) begin
+      @(negedge clk);
+      if (core_cycles > stream_start_edge)
+        fail($sformatf("stream due to start after edge %0d, and edge %0d has passed", stream_start_edge, core_cycles));
+      while (core_cycles < stream_start_edge)
+        @(negedge clk);
+      #(period_ns / 4.0);
+    end
     u_sink.start(meta[1], with_stalls);
     u_source.start(meta[0], with_stalls);
+    stream_starts++;
   endtask
 
   // Register reads alongside the traffic. Counters never fall, sticky error
@@ -454,6 +516,8 @@ module kse_tb;
   // overwritten once a solve runs, which must not change that solve.
   logic monitor_stop;
   logic monitor_running;
+  logic monitor_hold;
+  logic monitor_waiting;
   int   monitor_solves_seen;
 
   task automatic monitor_registers(input string name, input logic [31:0] meta [16], input logic disturb);
@@ -471,6 +535,12 @@ module kse_tb;
     monitor_solves_seen = 0;
     monitor_running = 1'b1;
     while (!monitor_stop) begin
+      if (monitor_hold) begin
+        monitor_waiting = 1'b1;
+        wait (!monitor_hold || monitor_stop);
+        monitor_waiting = 1'b0;
+        continue;
+      end
       u_ring.access(1'b0, STATUS, 32'd0, data, status);
       if (status != 8'd0)
         fail($sformatf("case %s: STATUS read during traffic answered status %0d", name, status));
@@ -699,6 +769,7 @@ module kse_tb;
     load_case("reset_core_a", meta_a);
     write_register(TIKHONOV, meta_a[2]);
     write_register(PIVOT_FLOOR, meta_a[3]);
+    write_register(EVENT_MASK, 32'h1);
     start_stream(meta_a, 1'b0);
     point = meta_a[10];
     if (point > 0) begin
@@ -715,7 +786,10 @@ module kse_tb;
     end
 
     // Reset in mid-traffic: the beats seen so far were checked as a prefix of
-    // the expected output, and the source keeps its next beat on offer.
+    // the expected output, and the source keeps its next beat on offer. The
+    // first set has raised EVENT[1], the one event left unmasked.
+    if (point > 0 && irq !== 1'b1)
+      fail("reset_core_a: irq is low before the core reset, although the first set has set EVENT[1] and EVENT_MASK is 0x1");
     core_reset_on();
     $display("[%0t] core reset after %0d input beats and %0d output beats", $realtime, u_source.accepted, u_sink.received);
     u_ring.access(1'b1, TIKHONOV, 32'h13579BDF, data, status);
@@ -724,6 +798,9 @@ module kse_tb;
     u_ring.access(1'b0, TIKHONOV, 32'd0, data, status);
     if (status != 8'd1)
       fail($sformatf("read during the core reset answered status %0d, not 1", status));
+    u_ring.access(1'b1, EVENT_MASK, 32'h0, data, status);
+    if (status != 8'd1)
+      fail($sformatf("write of EVENT_MASK during the core reset answered status %0d, not 1", status));
     load_case("reset_core_b", meta_b);
     u_source.skip_first_gap = 1'b1;
     core_reset_off();
@@ -737,6 +814,8 @@ module kse_tb;
       fail($sformatf("TIKHONOV read after the core reset answered status %0d", status));
     else if (data !== TIKHONOV_RESET)
       fail($sformatf("TIKHONOV reads 0x%08h after the core reset, so the write during the reset took effect", data));
+    expect_register(EVENT, 32'h0, "after a core reset in mid-traffic");
+    expect_register(EVENT_MASK, 32'h3, "after a core reset in mid-traffic");
     write_register(TIKHONOV, meta_b[2]);
     write_register(PIVOT_FLOOR, meta_b[3]);
     u_source.skip_first_gap = 1'b0;
@@ -761,6 +840,7 @@ module kse_tb;
     reset_both();
     write_register(PIVOT_FLOOR, 32'h3E99999A);
     write_register(IRQ_MASK, 32'h00000014);
+    write_register(EVENT_MASK, 32'h00000001);
     held_tikhonov = 32'h3B03126F;
     write_register(TIKHONOV, held_tikhonov);
     send_line(7, 1'b0, 1);
@@ -793,6 +873,8 @@ module kse_tb;
         held_tikhonov = value;
       expect_register(PIVOT_FLOOR, 32'h3E99999A, "after a ring reset");
       expect_register(IRQ_MASK, 32'h00000014, "after a ring reset");
+      expect_register(EVENT_MASK, 32'h00000001, "after a ring reset");
+      expect_register(EVENT, 32'h0, "after a ring reset");
       expect_register(CTRL, 32'h1, "after a ring reset");
       expect_register(ERROR, 32'h1, "after a ring reset");
       expect_register(IN_STALLS, u_source.stalls, "after a ring reset");
@@ -841,6 +923,8 @@ module kse_tb;
     expect_register(OUT_STALLS, 32'h0, "reset value");
     expect_register(IN_STALLS, 32'h0, "reset value");
     expect_register(SOLVES, 32'h0, "reset value");
+    expect_register(EVENT, 32'h0, "reset value");
+    expect_register(EVENT_MASK, 32'h3, "reset value");
     expect_irq(32'h0, "after reset");
 
     // read-write registers and their unused bits
@@ -849,9 +933,11 @@ module kse_tb;
       write_register(TIKHONOV, value);
       write_register(PIVOT_FLOOR, ~value);
       write_register(IRQ_MASK, value);
+      write_register(EVENT_MASK, ~value);
       expect_register(TIKHONOV, value, "read back");
       expect_register(PIVOT_FLOOR, ~value, "read back");
       expect_register(IRQ_MASK, value & 32'h1F, "read back");
+      expect_register(EVENT_MASK, ~value & 32'h3, "read back");
     end
     write_register(IRQ_MASK, 32'h0);
     write_register(CTRL, 32'hFFFFFFFC);
@@ -859,6 +945,10 @@ module kse_tb;
     write_register(CTRL, 32'hFFFFFFFF);
     expect_register(CTRL, 32'h1, "clear reads 0");
 
+    // EVENT with no bit set: writes of 1 set nothing, and neither does CTRL.clear
+    write_register(EVENT, 32'hFFFFFFFF);
+    expect_register(EVENT, 32'h0, "writes of 1 and CTRL.clear with no event");
+
     // read-only registers keep their values
     read_only = '{ID, STATUS, LINES_DONE, LINES_SKIPPED, OUT_STALLS, IN_STALLS, SOLVES};
     for (int i = 0; i < 7; i++) begin
@@ -868,7 +958,8 @@ module kse_tb;
     end
 
     // every unmapped address, and no register that it could alias changes
-    for (int address = 7'h0C; address <= 7'h7F; address++) begin
+    write_register(EVENT_MASK, 32'h1);
+    for (int address = 7'h0E; address <= 7'h7F; address++) begin
       u_ring.access(1'b1, 7'(address), 32'hFFFFFFFF, data, status);
       if (status != 8'd2)
         fail($sformatf("write to unmapped 0x%02h answered status %0d, not 2", address, status));
@@ -881,6 +972,8 @@ module kse_tb;
     expect_register(PIVOT_FLOOR, 32'hA5A5A5A5, "after unmapped writes");
     expect_register(ERROR, 32'h0, "after unmapped writes");
     expect_register(IRQ_MASK, 32'h0, "after unmapped writes");
+    expect_register(EVENT, 32'h0, "after unmapped writes");
+    expect_register(EVENT_MASK, 32'h1, "after unmapped writes");
 
     // reads directly after writes, in back-to-back frames
     for (int i = 0; i < 6; i++) begin
@@ -1007,6 +1100,20 @@ module kse_tb;
         fail($sformatf("case %s sets no sticky bit", names[i]));
         continue;
       end
+
+      // a completed solve from reset is the first set, and sets both events;
+      // an aborted one sets none
+      expect_register(EVENT, meta[7][15:0] != 16'd0 ? 32'h3 : 32'h0, $sformatf("case %s", names[i]));
+      if (meta[7][15:0] != 16'd0) begin
+        irq_masks(error_bits, $sformatf("case %s", names[i]));
+        unmapped_writes($sformatf("case %s", names[i]));
+        expect_register(EVENT, 32'h3, $sformatf("case %s, after unmapped writes", names[i]));
+        expect_register(EVENT_MASK, 32'h0, $sformatf("case %s, after unmapped writes", names[i]));
+        expect_register(ERROR, error_bits, $sformatf("case %s, after unmapped writes", names[i]));
+        write_register(EVENT, 32'h3);
+        expect_register(EVENT, 32'h0, $sformatf("case %s, events cleared", names[i]));
+        write_register(EVENT_MASK, 32'h3);
+      end
       write_register(IRQ_MASK, error_bits);
       expect_irq(error_bits, $sformatf("case %s, all set bits masked", names[i]));
       write_register(IRQ_MASK, 32'h0);
@@ -1031,6 +1138,7 @@ module kse_tb;
     if (!error_bits[3])
       fail($sformatf("CTRL.clear after a triple: ERROR reads 0x%08h, no_triple not set", error_bits));
     expect_register(SOLVES, 32'h00010000, "CTRL.clear after a triple");
+    expect_register(EVENT, 32'h0, "solve aborted after CTRL.clear");
     expect_register(LINES_DONE, 32'h0, "CTRL.clear after a triple");
     if (u_sink.received != 0)
       fail($sformatf("CTRL.clear after a triple: %0d output beats", u_sink.received));
@@ -1056,6 +1164,7 @@ module kse_tb;
       if (i == 1 && error_bits != 32'd0)
         fail($sformatf("PIVOT_FLOOR 1.5: ERROR reads 0x%08h, expected 0", error_bits));
       expect_register(SOLVES, i == 0 ? 32'h00010000 : 32'h00000001, "PIVOT_FLOOR");
+      expect_register(EVENT, i == 0 ? 32'h0 : 32'h3, "PIVOT_FLOOR");
       if (i == 1) begin
         expect_register(LINES_DONE, 32'h1, "PIVOT_FLOOR 1.5");
         if (u_sink.received != 1024)
@@ -1080,6 +1189,37 @@ module kse_tb;
     if (error_bits[3:2] != 2'b01)
       fail($sformatf("pivot of +0 with PIVOT_FLOOR -1: ERROR reads 0x%08h, expected pivot and not no_triple", error_bits));
     expect_register(SOLVES, 32'h00010000, "pivot of +0 with PIVOT_FLOOR -1");
+    expect_register(EVENT, 32'h0, "pivot of +0 with PIVOT_FLOOR -1");
+  endtask
+
+  // irq over the masks of ERROR and EVENT, with bits set in both
+  task automatic irq_masks(input logic [31:0] error_bits, input string context_text);
+    logic [31:0] error_masks [6];
+    logic [31:0] event_masks [6];
+
+    error_masks = '{32'h00, 32'h1F, 32'h1F, 32'h1F, 32'h1F, 32'h00};
+    event_masks = '{32'h3, 32'h3, 32'h0, 32'h2, 32'h1, 32'h0};
+    for (int row = 0; row < 6; row++) begin
+      write_register(IRQ_MASK, error_masks[row]);
+      write_register(EVENT_MASK, event_masks[row]);
+      expect_irq(error_bits, context_text);
+    end
+    write_register(IRQ_MASK, 32'h0);
+  endtask
+
+  // Writes of all ones to every unmapped address, in back-to-back frames
+  task automatic unmapped_writes(input string context_text);
+    logic [7:0] bytes [7];
+    logic       dropped;
+    int         tags [7'h7F - 7'h0E + 1];
+
+    for (int address = 7'h0E; address <= 7'h7F; address++)
+      u_ring.send_frame(8'd0, {1'b1, 7'(address)}, 32'hFFFFFFFF, 8'h00, 7, tags[address - 7'h0E]);
+    for (int address = 7'h0E; address <= 7'h7F; address++) begin
+      u_ring.wait_frame(tags[address - 7'h0E], bytes, dropped);
+      if (dropped || bytes[6] != 8'd2)
+        fail($sformatf("%s: write to unmapped 0x%02h answered status %0d, not 2", context_text, address, bytes[6]));
+    end
   endtask
 
   // +test=edges, swap, frames, cal_twice: the case up to a share of its input,
@@ -1087,9 +1227,8 @@ module kse_tb;
   // checked as a prefix, and the second pass must not see anything of the
   // first (the SRAMs keep their contents through the reset).
 
-  task automatic test_rerun(input string name, input int percent);
-    logic [31:0] meta [16];
-    int          point;
+  task automatic first_pass(input string name, input int percent, output logic [31:0] meta [16]);
+    int point;
 
     reset_both();
     load_case(name, meta);
@@ -1110,9 +1249,421 @@ module kse_tb;
     repeat (12) @(posedge clk);
     core_reset_off();
     wait_core_ready();
+  endtask
+
+  task automatic test_rerun(input string name, input int percent);
+    logic [31:0] meta [16];
+
+    first_pass(name, percent, meta);
     run_case(name, 1'b0);
   endtask
 
+  // Events
+
+  // Line index at which frame number `frame` (0 is the first) of the loaded
+  // case starts: its line number is not above the one before
+  function automatic int frame_first_line(input int frame, input int lines);
+    int found;
+    int number;
+    int previous;
+
+    found = 0;
+    previous = -1;
+    for (int line = 0; line < lines; line++) begin
+      number = int'(u_source.beats[512 * line][138:131]);
+      if (line > 0 && number <= previous) begin
+        found++;
+        if (found == frame)
+          return line;
+      end
+      previous = number;
+    end
+    return -1;
+  endfunction
+
+  // Waits for the next rise of irq after `rises` rises, and gives the edge at
+  // which the event bits behind it were set
+  task automatic wait_irq_rise(input int rises, input int limit, input string what, output int set_edge);
+    for (int cycle = 0; cycle < limit && irq_rises == rises; cycle++)
+      @(negedge clk);
+    set_edge = irq_rise_edge - 1;
+    if (irq_rises == rises) begin
+      fail($sformatf("%s: irq did not rise within %0d cycles", what, limit));
+      finish_fail();
+    end
+    if (irq_rises != rises + 1)
+      fail($sformatf("%s: irq rose %0d times, expected once", what, irq_rises - rises));
+  endtask
+
+  // Edge of the first beat of the stream that start_stream begins after `starts` starts
+  task automatic wait_stream_start(input int starts, output int first_edge);
+    while (stream_starts == starts || u_source.accepted == 0)
+      @(posedge clk);
+    first_edge = u_source.line_first[0];
+  endtask
+
+  task automatic hold_monitor();
+    monitor_hold = 1'b1;
+    wait (monitor_waiting || !monitor_running);
+  endtask
+
+  // A write that lands at a chosen core edge. The core clock stops after
+  // stop_edge and starts again once the write's request has risen, so the
+  // write lands a fixed number of edges after the restart, whatever the phase
+  // of the ring clock. No other ring access may be in flight.
+  task automatic write_stopped(input logic [6:0] address, input logic [31:0] value, input int stop_edge);
+    logic [7:0] bytes [7];
+    logic       dropped;
+    int         tag;
+    int         start;
+
+    @(negedge clk);
+    if (core_cycles > stop_edge) begin
+      fail($sformatf("write to %s due to stop the core clock after edge %0d, and edge %0d has passed", register_name(address), stop_edge, core_cycles));
+      return;
+    end
+    while (core_cycles < stop_edge)
+      @(negedge clk);
+    clock_held = 1'b1;
+    u_ring.send_frame(8'd0, {1'b1, address}, value, 8'h00, 7, tag);
+    u_ring.wait_sent(tag, start);
+    while (u_ring.edge_count <= start + 7)
+      @(posedge ring_clk);
+    clock_held = 1'b0;
+    u_ring.wait_frame(tag, bytes, dropped);
+    if (dropped || bytes[6] != 8'd0)
+      fail($sformatf("write of 0x%08h to %s with the core clock stopped answered status %0d", value, register_name(address), bytes[6]));
+    if (address == EVENT_MASK)
+      event_mask_value = value;
+  endtask
+
+  // Edges from the restart of the core clock to the edge at which a stopped
+  // write lands, seen at irq: the write must change it
+  task automatic measure_write_latency(input logic [6:0] address, input logic [31:0] value, output int latency);
+    int rises;
+    int falls;
+    int stop_edge;
+    int changed;
+
+    @(negedge clk);
+    rises = irq_rises;
+    falls = irq_falls;
+    stop_edge = core_cycles + 2;
+    write_stopped(address, value, stop_edge);
+    for (int cycle = 0; cycle < 100 && irq_rises == rises && irq_falls == falls; cycle++)
+      @(negedge clk);
+    if (irq_rises == rises && irq_falls == falls) begin
+      fail($sformatf("stopped write of 0x%08h to %s did not change irq", value, register_name(address)));
+      latency = 0;
+      return;
+    end
+    changed = irq_rises != rises ? irq_rise_edge : irq_fall_edge;
+    latency = changed - 1 - stop_edge;
+  endtask
+
+  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string context_text);
+    logic [31:0] data;
+
+    read_register(STATUS, data);
+    if ((data & mask) !== expected)
+      fail($sformatf("%s: STATUS reads 0x%02h, expected 0x%02h in the bits of 0x%02h", context_text, data, expected, mask));
+  endtask
+
+  // +test=swap: the second pass checks the events of the case. The second
+  // solve ends in the middle of a frame, which keeps its set; the next frame's
+  // first beat waits with CTRL.run at 0 and takes the set once it is 1 again.
+  // A ring reset alone comes in mid-traffic.
+
+  task automatic test_swap();
+    logic [31:0] meta [16];
+
+    first_pass("swap", 70, meta);
+    expect_register(EVENT, 32'h0, "after the core reset of the first pass");
+    write_register(EVENT_MASK, 32'h2);
+    fork
+      run_case("swap", 1'b0);
+      swap_events(meta, stream_starts);
+    join
+  endtask
+
+  task automatic swap_events(input logic [31:0] meta [16], input int starts);
+    logic [31:0] data;
+    logic [7:0]  status;
+    int          next_frame;
+    int          rises;
+    int          falls;
+    int          set_edge;
+    int          sent;
+    int          taken;
+    int          tag;
+    int          start;
+    int          first_beat;
+
+    rises = irq_rises;
+    wait_stream_start(starts, first_beat);
+    next_frame = frame_first_line(2, meta[9]);
+    wait_irq_rise(rises, QUIET_LIMIT, "swap: first set", set_edge);
+    expect_register(EVENT, 32'h3, "swap: first set, EVENT[1] masked");
+
+    // ring reset alone: a write to EVENT cut at byte 5 does nothing, and the
+    // first access after the reset finds EVENT and EVENT_MASK kept
+    hold_monitor();
+    falls = irq_falls;
+    u_ring.send_frame(8'd0, {1'b1, EVENT}, 32'h3, 8'h00, 7, tag);
+    u_ring.wait_sent(tag, start);
+    while (u_ring.edge_count <= start + 5)
+      @(posedge ring_clk);
+    ring_reset_on();
+    repeat (2) @(posedge ring_clk);
+    ring_reset_off();
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    u_ring.access(1'b0, EVENT, 32'd0, data, status);
+    if (status != 8'd0 || data !== 32'h3)
+      fail($sformatf("swap: EVENT read in the first cycle after a ring reset answered status %0d with 0x%08h, expected 0 with 0x3", status, data));
+    monitor_hold = 1'b0;
+    expect_register(EVENT_MASK, 32'h2, "swap: after a ring reset");
+    if (irq_falls != falls)
+      fail("swap: irq fell across a ring reset");
+
+    // the second solve ends while the frame still uses set 0
+    write_register(EVENT, 32'h3);
+    expect_register(EVENT, 32'h0, "swap: events cleared");
+    rises = irq_rises;
+    wait_irq_rise(rises, QUIET_LIMIT, "swap: second solve", set_edge);
+    if (u_source.accepted >= 512 * next_frame)
+      fail("swap: the second solve ended after the next frame had started");
+    expect_register(EVENT, 32'h1, "swap: second solve in mid-frame");
+    expect_status(32'h60, 32'h40, "swap: second solve in mid-frame");
+
+    // CTRL.clear, and CTRL.run at 0 as the frame's last line loads, which stops
+    // the input ahead of the next frame's first beat: that beat waits and takes
+    // nothing, and no event is set or cleared
+    write_register(EVENT_MASK, 32'h1);
+    rises = irq_rises;
+    for (int cycle = 0; u_source.accepted <= 512 * (next_frame - 1); cycle++) begin
+      if (cycle > QUIET_LIMIT) begin
+        fail("swap: the frame's last line was not taken");
+        finish_fail();
+      end
+      @(posedge clk);
+    end
+    write_register(CTRL, 32'h2);
+    if (u_source.accepted >= 512 * next_frame)
+      fail("swap: the frame's last line was in before CTRL.run was 0");
+    expect_register(EVENT, 32'h1, "swap: CTRL.clear and CTRL.run at 0");
+    for (int cycle = 0; !(u_source.accepted == 512 * next_frame && s_axis_tvalid); cycle++) begin
+      if (cycle > QUIET_LIMIT) begin
+        fail("swap: the next frame's first beat was not offered");
+        finish_fail();
+      end
+      @(posedge clk);
+    end
+    repeat (2000) @(posedge clk);
+    if (u_source.accepted != 512 * next_frame)
+      fail("swap: the next frame's first beat was taken with CTRL.run at 0");
+    if (irq_rises != rises)
+      fail("swap: EVENT[1] was set with CTRL.run at 0");
+    expect_register(EVENT, 32'h1, "swap: the next frame waiting with CTRL.run at 0");
+    expect_status(32'h60, 32'h40, "swap: the next frame waiting with CTRL.run at 0");
+
+    // once CTRL.run is 1, the first beat takes the set
+    @(negedge clk);
+    sent = core_cycles;
+    write_register(CTRL, 32'h1);
+    wait_irq_rise(rises, 20000, "swap: the next frame takes the set", set_edge);
+    while (u_source.accepted <= 512 * next_frame)
+      @(posedge clk);
+    taken = u_source.line_first[next_frame];
+    if (set_edge <= sent || set_edge > taken)
+      fail($sformatf("swap: EVENT[1] set at edge %0d, CTRL.run written from edge %0d, the frame's first beat taken at %0d", set_edge, sent, taken));
+    $display("swap: CTRL.run written from edge %0d, EVENT[1] set at edge %0d, the first beat of the frame taken at %0d", sent, set_edge, taken);
+    expect_register(EVENT, 32'h3, "swap: the next frame took the set");
+    expect_status(32'h60, 32'h20, "swap: the next frame took the set");
+  endtask
+
+  // +test=cal_twice: the first pass checks the events of the case's two
+  // solves and notes their edges from the first input beat. A third solve
+  // then replaces the waiting set before the next frame, and the core is reset
+  // as that frame's first beat is offered, before it can take the set. The
+  // second pass repeats the case's events at the same edges and meets each
+  // with a write to EVENT that lands in that edge.
+
+  // Counted from the first input beat, the first set came one edge apart in
+  // two passes whose streams started at different edges after the core reset,
+  // so both passes start their stream at the same edge after it.
+  localparam int STREAM_DELAY = 2000;
+
+  task automatic test_cal_twice();
+    logic [31:0] meta [16];
+    int          start;
+    int          rises;
+    int          first_set;
+    int          second_solve;
+    int          latency;
+    int          again;
+    int          next_frame;
+    int          set_edge;
+
+    reset_both();
+    load_case("cal_twice", meta);
+    write_register(TIKHONOV, meta[2]);
+    write_register(PIVOT_FLOOR, meta[3]);
+    write_register(EVENT_MASK, 32'h2);
+    rises = irq_rises;
+    stream_start_edge = release_edge + STREAM_DELAY;
+    start_stream(meta, 1'b0);
+    stream_start_edge = 0;
+    wait_stream_start(stream_starts - 1, start);
+
+    // the first set raises both bits, EVENT[1] although masked
+    wait_irq_rise(rises, QUIET_LIMIT, "cal_twice: first set", first_set);
+    first_set -= start;
+    expect_register(EVENT, 32'h3, "cal_twice: first set, EVENT[1] masked");
+    expect_register(SOLVES, 32'h1, "cal_twice: first set");
+    expect_status(32'hF8, 32'h08, "cal_twice: first set");
+
+    // write-one-to-clear by bit; the clearing writes also time a stopped write
+    measure_write_latency(EVENT, 32'h1, latency);
+    expect_register(EVENT, 32'h2, "cal_twice: EVENT[0] written with 1");
+    write_register(EVENT, 32'h0);
+    write_register(EVENT, 32'hFFFFFFFC);
+    expect_register(EVENT, 32'h2, "cal_twice: EVENT written with 0 and with unused bits");
+    write_register(EVENT_MASK, 32'h1);
+    expect_irq(32'h0, "cal_twice: EVENT[1] unmasked");
+    measure_write_latency(EVENT, 32'h2, again);
+    expect_register(EVENT, 32'h0, "cal_twice: EVENT[1] written with 1");
+    if (again != latency)
+      fail($sformatf("cal_twice: stopped writes landed %0d and %0d edges after the restart", latency, again));
+    $display("cal_twice: a stopped write lands %0d core edges after the clock restarts", latency);
+
+    // the second solve: a set waits for the next frame, so EVENT[0] alone
+    write_register(EVENT_MASK, 32'h2);
+    rises = irq_rises;
+    wait_irq_rise(rises, QUIET_LIMIT, "cal_twice: second solve", second_solve);
+    second_solve -= start;
+    expect_register(EVENT, 32'h1, "cal_twice: second solve");
+    expect_register(SOLVES, 32'h2, "cal_twice: second solve");
+    expect_status(32'hF8, 32'h58, "cal_twice: second solve");
+
+    // A third solve before the next frame, from ACS lines 7 to 9 closed by
+    // line 10, replaces the waiting set and sets EVENT[0] again
+    next_frame = frame_first_line(2, meta[9]);
+    if (u_source.accepted != 512 * next_frame || s_axis_tvalid)
+      fail($sformatf("cal_twice: %0d input beats taken after the second solve, expected %0d with the next held back", u_source.accepted, 512 * next_frame));
+    u_source.stop();
+    write_register(EVENT, 32'h1);
+    rises = irq_rises;
+    send_lines(7, 3, 1'b1);
+    wait_input(3000, "cal_twice: ACS lines 7 to 9");
+    send_lines(10, 1, 1'b0);
+    wait_input(QUIET_LIMIT, "cal_twice: line 10");
+    wait_irq_rise(rises, QUIET_LIMIT, "cal_twice: third solve", set_edge);
+    expect_register(EVENT, 32'h1, "cal_twice: third solve");
+    expect_register(SOLVES, 32'h3, "cal_twice: third solve");
+    expect_register(ERROR, 32'h0, "cal_twice: third solve");
+    expect_status(32'hF8, 32'h58, "cal_twice: third solve");
+
+    // CTRL.clear with a set waiting: no event changes, and the sets stay
+    write_register(CTRL, 32'h3);
+    expect_register(EVENT, 32'h1, "cal_twice: CTRL.clear");
+    expect_status(32'hF8, 32'h58, "cal_twice: CTRL.clear");
+
+    // A new frame's first beat would take the set a few edges after its
+    // offer; the core reset comes after the next edge and holds the core over
+    // it. The second pass checks that the take comes that late.
+    write_register(EVENT_MASK, 32'h1);
+    rises = irq_rises;
+    send_line(0, 1'b0, 512);
+    @(posedge clk);
+    while (!s_axis_tvalid)
+      @(posedge clk);
+    core_reset_on();
+    u_source.stop();
+    repeat (12) @(posedge clk);
+    core_reset_off();
+    wait_core_ready();
+    if (irq_rises != rises)
+      fail("cal_twice: EVENT[1] raised irq before the core reset");
+    expect_register(EVENT, 32'h0, "cal_twice: set due to be taken during a core reset");
+    expect_register(EVENT_MASK, 32'h3, "cal_twice: after a core reset");
+    expect_register(STATUS, 32'h80, "cal_twice: after a core reset");
+    expect_irq(32'h0, "cal_twice: after a core reset");
+
+    write_register(EVENT_MASK, 32'h1);
+    stream_start_edge = release_edge + STREAM_DELAY;
+    fork
+      run_case("cal_twice", 1'b0);
+      cal_twice_meetings(meta, stream_starts, first_set, second_solve, latency);
+    join
+    stream_start_edge = 0;
+  endtask
+
+  task automatic cal_twice_meetings(input logic [31:0] meta [16], input int starts, input int first_set, input int second_solve,
+                                    input int latency);
+    int start;
+    int rises;
+    int falls;
+    int set_edge;
+    int again;
+    int next_frame;
+    int offer;
+    int taken;
+
+    rises = irq_rises;
+    falls = irq_falls;
+    wait_stream_start(starts, start);
+    next_frame = frame_first_line(2, meta[9]);
+
+    // Both bits are set in the edge of the first set, in which a write of 1
+    // to both lands: they stay set. EVENT[1] alone is unmasked, and must rise
+    // in the edge in which EVENT[0] rose in the first pass.
+    while (core_cycles < start + first_set - 3000)
+      @(negedge clk);
+    hold_monitor();
+    write_stopped(EVENT, 32'h3, start + first_set - latency);
+    monitor_hold = 1'b0;
+    wait_irq_rise(rises, 1000, "cal_twice: first set of the second pass", set_edge);
+    if (set_edge != start + first_set)
+      fail($sformatf("cal_twice: EVENT[1] of the first set at edge %0d from the first beat, EVENT[0] at %0d in the first pass", set_edge - start, first_set));
+    expect_register(EVENT, 32'h3, "cal_twice: write of 1 to both bits in the edge of the first set");
+
+    // With EVENT[1] set and both bits unmasked, a write of 1 to both lands in
+    // the edge in which the second solve sets EVENT[0]. irq stays high
+    // throughout and EVENT reads 0x1 only if the write landed in that edge:
+    // earlier, no bit would be set for a while; later, both would clear.
+    write_register(EVENT_MASK, 32'h0);
+    write_register(EVENT, 32'h1);
+    expect_register(EVENT, 32'h2, "cal_twice: EVENT[0] cleared before the second solve");
+    while (core_cycles < start + second_solve - 3000)
+      @(negedge clk);
+    hold_monitor();
+    write_stopped(EVENT, 32'h3, start + second_solve - latency);
+    repeat (8) @(negedge clk);
+    if (irq_falls != falls)
+      fail($sformatf("cal_twice: irq fell after edge %0d, around a write to EVENT due in edge %0d of the second solve", irq_fall_edge, start + second_solve));
+    expect_register(EVENT, 32'h1, "cal_twice: write of 1 to both bits in the edge of the second solve");
+    measure_write_latency(EVENT, 32'h1, again);
+    monitor_hold = 1'b0;
+    if (again != latency)
+      fail($sformatf("cal_twice: stopped writes landed %0d edges after the restart in the first pass, %0d in the second", latency, again));
+
+    // The next frame's first beat takes the set: EVENT[1] is set between the
+    // offer of the beat and its acceptance, and at least two edges after the
+    // offer, so the first pass's core reset came before it.
+    rises = irq_rises;
+    wait_irq_rise(rises, QUIET_LIMIT, "cal_twice: the next frame takes the set", set_edge);
+    while (u_source.accepted <= 512 * next_frame)
+      @(posedge clk);
+    offer = offer_edge[next_frame];
+    taken = u_source.line_first[next_frame];
+    $display("cal_twice: the next frame's first beat offered at edge %0d, EVENT[1] set at %0d, the beat taken at %0d", offer, set_edge, taken);
+    if (set_edge < offer + 2 || set_edge > taken)
+      fail($sformatf("cal_twice: EVENT[1] set at edge %0d, its frame's first beat offered at %0d and taken at %0d", set_edge, offer, taken));
+    expect_register(EVENT, 32'h2, "cal_twice: the next frame took the set");
+    expect_status(32'h60, 32'h20, "cal_twice: the next frame took the set");
+  endtask
+
   // +test=short_reset
 
   task automatic test_short_reset();
@@ -1232,6 +1783,16 @@ module kse_tb;
     core_reset_seen = 1'b0;
     ring_reset_seen = 1'b0;
     irq_mask_value = 32'd0;
+    event_mask_value = 32'h3;
+    irq_rises = 0;
+    irq_falls = 0;
+    rising_edges = 0;
+    offer_open = 1'b0;
+    monitor_hold = 1'b0;
+    monitor_waiting = 1'b0;
+    stream_starts = 0;
+    stream_start_edge = 0;
+    release_edge = 0;
     started = 1'b0;
     clock_held = 1'b0;
     rst_n = 1'b1;
@@ -1252,9 +1813,9 @@ module kse_tb;
       "ring":        test_ring();
       "errors":      test_errors();
       "edges":       test_rerun("edges", 50);
-      "swap":        test_rerun("swap", 70);
+      "swap":        test_swap();
       "frames":      test_rerun("frames", 30);
-      "cal_twice":   test_rerun("cal_twice", 60);
+      "cal_twice":   test_cal_twice();
       "short_reset": test_short_reset();
       "extremes":    test_extremes();
       default:       fail($sformatf("no run named %s", test));
diff --git a/tests/unit/bench/kse.sv b/tests/unit/bench/kse.sv
index 4bf8907..4a9257a 100644
--- a/tests/unit/bench/kse.sv
+++ b/tests/unit/bench/kse.sv
@@ -60,6 +60,9 @@ module kse #(
   logic [31:0] pivot_floor;
   logic [4:0]  error_bits;
   logic [4:0]  irq_mask;
+  // nothing sets EVENT, since the stand-in completes no solve
+  logic [1:0]  event_bits;
+  logic [1:0]  event_mask;
   logic [31:0] in_stalls;
   logic [31:0] out_stalls;
   logic [4:0]  error_set;
@@ -148,12 +151,14 @@ module kse #(
       pivot_floor <= 32'h3F800000;
       error_bits <= '0;
       irq_mask <= '0;
+      event_bits <= '0;
+      event_mask <= 2'b11;
       irq <= 1'b0;
       held_rdata <= '0;
       held_status <= '0;
     end else begin
       error_bits <= error_bits | error_set;
-      irq <= |(error_bits & ~irq_mask);
+      irq <= |(error_bits & ~irq_mask) || |(event_bits & ~event_mask);
       if (ready_count < 32)
         ready_count <= ready_count + 1;
       else if (!req_sync[1] || fault == 4)
@@ -170,6 +175,8 @@ module kse #(
             7'h03: pivot_floor <= node_wdata;
             7'h05: error_bits <= (error_bits & ~node_wdata[4:0]) | error_set;
             7'h06: irq_mask <= node_wdata[4:0];
+            7'h0C: event_bits <= (fault == 7) ? event_bits | node_wdata[1:0] : event_bits & ~node_wdata[1:0];
+            7'h0D: event_mask <= node_wdata[1:0];
             default: held_status <= 8'd2;
           endcase
         end else begin
@@ -184,12 +191,16 @@ module kse #(
             7'h08: held_rdata <= lines_skipped;
             7'h07, 7'h09, 7'h0B: held_rdata <= 32'd0;
             7'h0A: held_rdata <= in_stalls;
+            7'h0C: held_rdata <= {30'd0, event_bits};
+            7'h0D: held_rdata <= {30'd0, event_mask};
             default: held_status <= 8'd2;
           endcase
         end
       end else if (!req_sync[1]) begin
         ack <= 1'b0;
       end
+      if (fault == 8 && !node_rst_n)
+        event_mask <= 2'b11;
     end
   end
 
diff --git a/tests/unit/ctl/ring_tb.sv b/tests/unit/ctl/ring_tb.sv
index 9605a42..0cad837 100644
--- a/tests/unit/ctl/ring_tb.sv
+++ b/tests/unit/ctl/ring_tb.sv
@@ -37,6 +37,8 @@ module ring_tb;
 
   logic [4:0]  err_set = '0;
   logic        lines_done_inc = 1'b0;
+  logic [7:0]  core_status = 8'h80;
+  logic        solves_done_inc = 1'b0;
   logic        run;
   logic        clear;
   logic [31:0] tikhonov;
@@ -120,13 +122,13 @@ module ring_tb;
     .acc_wdata         (acc_wdata),
     .acc_rdata         (acc_rdata),
     .acc_status        (acc_status),
-    .status            (8'h80),
+    .status            (core_status),
     .err_set           (err_set),
     .lines_done_inc    (lines_done_inc),
     .lines_skipped_add (8'd0),
     .out_stall         (1'b0),
     .in_stall          (1'b0),
-    .solves_done_inc   (1'b0),
+    .solves_done_inc   (solves_done_inc),
     .solves_abort_inc  (1'b0),
     .run               (run),
     .clear             (clear),
@@ -256,11 +258,27 @@ module ring_tb;
     expect_read(7'h04, 32'h80);
     expect_read(7'h05, 32'h0);
     expect_read(7'h07, 32'h0);
-    access(1'b0, 7'h0C, 32'h0, data, status);
+    expect_read(7'h0C, 32'h0);
+    expect_read(7'h0D, 32'h3);
+    access(1'b0, 7'h0E, 32'h0, data, status);
     check("unmapped read status", 32'(status), 32'h2);
     check("unmapped read data", data, 32'h0);
+    access(1'b0, 7'h7F, 32'h0, data, status);
+    check("unmapped read status at 7f", 32'(status), 32'h2);
+    check("unmapped read data at 7f", data, 32'h0);
     access(1'b1, 7'h7F, 32'h1234, data, status);
     check("unmapped write status", 32'(status), 32'h2);
+
+    // EVENT_MASK holds two bits, and no unmapped write reaches it
+    expect_write(7'h0D, 32'hFFFFFFFC);
+    expect_read(7'h0D, 32'h0);
+    access(1'b1, 7'h0E, 32'hFFFFFFFF, data, status);
+    check("unmapped write status at 0e", 32'(status), 32'h2);
+    expect_read(7'h0D, 32'h0);
+    expect_read(7'h0C, 32'h0);
+    expect_write(7'h0D, 32'hFFFFFFFE);
+    expect_read(7'h0D, 32'h2);
+    expect_write(7'h0D, 32'h3);
     expect_write(7'h00, 32'hFFFFFFFF);
     expect_read(7'h00, 32'h4B534508);
     expect_write(7'h02, 32'h12345678);
@@ -323,6 +341,132 @@ module ring_tb;
     expect_read(7'h07, 32'd1);
   endtask
 
+  task automatic pulse_solve();
+    @(posedge clk);
+    solves_done_inc <= 1'b1;
+    @(posedge clk);
+    solves_done_inc <= 1'b0;
+  endtask
+
+  task automatic change_status(input logic [7:0] value);
+    @(posedge clk);
+    core_status <= value;
+  endtask
+
+  task automatic expect_irq(input logic expected, input string what);
+    repeat (3) @(posedge clk);
+    if (irq !== expected) begin
+      $display("FAIL irq %s: got %b expected %b", what, irq, expected);
+      errors++;
+    end
+  endtask
+
+  // EVENT from the solve count and STATUS, its mask, and the interrupt
+  task automatic test_events();
+    logic [31:0] data;
+    logic [7:0] status;
+    expect_write(7'h06, 32'h0);
+
+    // The first set raises both bits in one edge, and both are masked
+    fork
+      pulse_solve();
+      change_status(8'h08);
+    join
+    expect_read(7'h0C, 32'h3);
+    expect_irq(1'b0, "with both events masked");
+    expect_write(7'h0C, 32'h0);
+    expect_write(7'h0C, 32'hFFFFFFFC);
+    expect_read(7'h0C, 32'h3);
+    expect_write(7'h0C, 32'h2);
+    expect_read(7'h0C, 32'h1);
+    expect_write(7'h0D, 32'h2);
+    expect_irq(1'b1, "with EVENT[0] unmasked");
+    expect_write(7'h0D, 32'h1);
+    expect_irq(1'b0, "with EVENT[0] masked and EVENT[1] clear");
+    expect_write(7'h0C, 32'h1);
+    expect_read(7'h0C, 32'h0);
+
+    // Second solve waits for the next frame, which takes it
+    change_status(8'h58);
+    pulse_solve();
+    expect_read(7'h0C, 32'h1);
+    change_status(8'h38);
+    expect_read(7'h0C, 32'h3);
+    expect_irq(1'b1, "with EVENT[1] unmasked");
+    expect_write(7'h0C, 32'h2);
+    expect_irq(1'b0, "after EVENT[1] cleared");
+
+    // Errors raise irq whatever EVENT_MASK holds
+    expect_write(7'h0D, 32'h3);
+    @(posedge clk);
+    err_set <= 5'b00100;
+    @(posedge clk);
+    err_set <= 5'b00000;
+    expect_irq(1'b1, "with an error and both events masked");
+    expect_write(7'h05, 32'h4);
+    expect_irq(1'b0, "with EVENT[0] masked and no error");
+
+    // A bit set in the cycle of a clearing write stays set, and other bits written with 1 clear
+    change_status(8'h18);
+    expect_read(7'h0C, 32'h3);
+    fork
+      expect_write(7'h0C, 32'h3);
+      begin
+        wait (acc_valid && acc_write);
+        solves_done_inc <= 1'b1;
+        @(posedge clk);
+        solves_done_inc <= 1'b0;
+      end
+    join
+    expect_read(7'h0C, 32'h1);
+
+    // A read in the cycle a bit is set gives the value before
+    fork
+      begin
+        access(1'b0, 7'h0C, 32'h0, data, status);
+        check("EVENT read as a bit is set", data, 32'h1);
+      end
+      begin
+        wait (acc_valid);
+        core_status <= 8'h38;
+      end
+    join
+    expect_read(7'h0C, 32'h3);
+
+    // Ring reset alone keeps EVENT and EVENT_MASK, and irq stays up
+    expect_write(7'h0D, 32'h2);
+    expect_irq(1'b1, "before a ring reset");
+    ring_rst_pin_n = 1'b0;
+    repeat (2) @(negedge ring_clk);
+    ring_rst_pin_n = 1'b1;
+    wait (ring_rst_n);
+    if (irq !== 1'b1) begin
+      $display("FAIL irq fell across a ring reset");
+      errors++;
+    end
+    @(negedge ring_clk);
+    expect_read(7'h0C, 32'h3);
+    expect_read(7'h0D, 32'h2);
+
+    // Core reset clears EVENT and restores EVENT_MASK, and a solve during it is lost
+    expect_write(7'h0D, 32'h0);
+    rst_pin_n = 1'b0;
+    core_status <= 8'h80;
+    repeat (2) @(negedge ring_clk);
+    solves_done_inc <= 1'b1;
+    @(negedge ring_clk);
+    solves_done_inc <= 1'b0;
+    rst_pin_n = 1'b1;
+    wait (core_ready === 1'b1);
+    if (irq !== 1'b0) begin
+      $display("FAIL irq after a core reset");
+      errors++;
+    end
+    repeat (4) @(negedge ring_clk);
+    expect_read(7'h0C, 32'h0);
+    expect_read(7'h0D, 32'h3);
+  endtask
+
   // Back-to-back frames: a read straight after a write, and hop counts other than zero
   task automatic test_back_to_back(input int pairs);
     int starts [$];
@@ -477,6 +621,7 @@ module ring_tb;
     repeat (4) @(negedge ring_clk);
     test_registers();
     test_errors();
+    test_events();
     test_back_to_back(10);
     test_cut_frame();
     test_core_reset();
