// Ring node, bridge and registers across two asynchronous clocks
`timescale 1ns/1ps

module ring_tb;

  localparam real RING_PERIOD = 40.0;

  real core_period = 8.928;
  real core_phase = 3.1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  logic        req;
  logic [7:0]  cmd;
  logic [31:0] wdata;
  logic        ack;
  logic        core_ready;
  logic [31:0] rdata;
  logic [7:0]  rstatus;

  logic        acc_valid;
  logic        acc_write;
  logic [6:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [7:0]  acc_status;

  logic [4:0]  err_set = '0;
  logic        lines_done_inc = 1'b0;
  logic        run;
  logic        clear;
  logic [31:0] tikhonov;
  logic [31:0] pivot_floor;
  logic        irq;

  int errors = 0;

  // Clocks with a non-integer ratio
  initial begin
    void'($value$plusargs("core_phase=%f", core_phase));
    void'($value$plusargs("core_period=%f", core_period));
    #(core_phase);
    forever begin
      #(core_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  kse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  kse_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  kse_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req            (req),
    .cmd            (cmd),
    .wdata          (wdata),
    .ack            (ack),
    .core_ready     (core_ready),
    .rdata          (rdata),
    .rstatus        (rstatus)
  );

  kse_ring_bridge u_bridge (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (req),
    .cmd        (cmd),
    .wdata      (wdata),
    .ack        (ack),
    .core_ready (core_ready),
    .rdata      (rdata),
    .rstatus    (rstatus),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .acc_status (acc_status)
  );

  kse_regs #(
    .LANES (8)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .acc_status        (acc_status),
    .status            (8'h80),
    .err_set           (err_set),
    .lines_done_inc    (lines_done_inc),
    .lines_skipped_add (8'd0),
    .out_stall         (1'b0),
    .in_stall          (1'b0),
    .solves_done_inc   (1'b0),
    .solves_abort_inc  (1'b0),
    .run               (run),
    .clear             (clear),
    .tikhonov          (tikhonov),
    .pivot_floor       (pivot_floor),
    .irq               (irq)
  );

  // Ring stream: one byte a ring cycle, driven and recorded at the falling edge
  logic [8:0] send_queue [$];
  logic [8:0] in_record [$];
  logic [8:0] out_record [$];
  int         ring_cycle = 0;

  always @(negedge ring_clk) begin
    logic [8:0] next;
    out_record.push_back({ring_out_frame, ring_out_data});
    next = (send_queue.size() != 0) ? send_queue.pop_front() : 9'h000;
    ring_in_frame = next[8];
    ring_in_data = next[7:0];
    in_record.push_back(next);
    ring_cycle++;
  end

  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data, output int start);
    start = in_record.size() + send_queue.size();
    send_queue.push_back({1'b1, hop});
    send_queue.push_back({1'b0, command});
    for (int b = 0; b < 4; b++) begin
      send_queue.push_back({1'b0, data[8 * b +: 8]});
    end
    send_queue.push_back({1'b0, 8'h5A});
  endtask

  task automatic send_idle(input int count);
    for (int b = 0; b < count; b++) begin
      send_queue.push_back({1'b0, 8'(b * 37 + 11)});
    end
  endtask

  task automatic drain();
    wait (send_queue.size() == 0);
    repeat (14) @(negedge ring_clk);
  endtask

  // Answer of the frame that started at input index start
  task automatic answer(input int start, output logic [31:0] data, output logic [7:0] status);
    for (int b = 0; b < 4; b++) begin
      data[8 * b +: 8] = out_record[start + 12 + 2 + b][7:0];
    end
    status = out_record[start + 12 + 6][7:0];
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("FAIL %s: got %08x expected %08x", what, got, expected);
      errors++;
    end
  endtask

  task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic [7:0] status);
    int start;
    send_frame(8'd0, {write, address}, data, start);
    drain();
    answer(start, read_data, status);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [7:0] status;
    access(1'b0, address, 32'hDEADBEEF, data, status);
    check($sformatf("read %02x", address), data, expected);
    check($sformatf("status of read %02x", address), 32'(status), 32'h0);
  endtask

  task automatic expect_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [7:0] status;
    access(1'b1, address, value, data, status);
    check($sformatf("write %02x passes data", address), data, value);
    check($sformatf("status of write %02x", address), 32'(status), 32'h0);
  endtask

  // Every byte leaves 12 ring cycles after it came in; only executed frames change
  task automatic check_passing(input int from);
    int index;
    index = 7;
    for (int n = from; n + 12 < out_record.size() && n < in_record.size(); n++) begin
      logic [8:0] in_byte;
      logic [8:0] out_byte;
      in_byte = in_record[n];
      out_byte = out_record[n + 12];
      if (in_byte[8]) begin
        index = 0;
      end else if (index < 7) begin
        index++;
      end
      if (out_byte[8] !== in_byte[8]) begin
        $display("FAIL frame strobe at cycle %0d", n);
        errors++;
      end
      if ((index == 0) && (out_byte[7:0] !== in_byte[7:0] - 8'd1)) begin
        $display("FAIL hop count at cycle %0d: %02x after %02x", n, out_byte[7:0], in_byte[7:0]);
        errors++;
      end
      if ((index >= 7) && (out_byte[7:0] !== in_byte[7:0])) begin
        $display("FAIL byte outside a frame changed at cycle %0d", n);
        errors++;
      end
    end
  endtask

  task automatic reset_core(input real length);
    rst_pin_n = 1'b0;
    #(length);
    rst_pin_n = 1'b1;
  endtask

  // Scenarios
  task automatic test_registers();
    logic [31:0] data;
    logic [7:0] status;
    expect_read(7'h00, 32'h4B534508);
    expect_read(7'h01, 32'h1);
    expect_read(7'h02, 32'h3A83126F);
    expect_read(7'h03, 32'h3F800000);
    expect_read(7'h04, 32'h80);
    expect_read(7'h05, 32'h0);
    expect_read(7'h07, 32'h0);
    access(1'b0, 7'h0C, 32'h0, data, status);
    check("unmapped read status", 32'(status), 32'h2);
    check("unmapped read data", data, 32'h0);
    access(1'b1, 7'h7F, 32'h1234, data, status);
    check("unmapped write status", 32'(status), 32'h2);
    expect_write(7'h00, 32'hFFFFFFFF);
    expect_read(7'h00, 32'h4B534508);
    expect_write(7'h02, 32'h12345678);
    expect_read(7'h02, 32'h12345678);
    expect_write(7'h01, 32'h3);
    expect_read(7'h01, 32'h1);
    expect_write(7'h01, 32'h0);
    if (run !== 1'b0) begin
      $display("FAIL CTRL.run did not fall");
      errors++;
    end
    expect_write(7'h01, 32'h1);
  endtask

  task automatic test_errors();
    // Bit set by the core in the cycle of a clearing write stays set
    @(posedge clk);
    err_set <= 5'b00011;
    @(posedge clk);
    err_set <= 5'b00000;
    expect_read(7'h05, 32'h3);
    expect_write(7'h06, 32'h2);
    repeat (3) @(posedge clk);
    if (irq !== 1'b1) begin
      $display("FAIL irq with an unmasked error");
      errors++;
    end
    fork
      expect_write(7'h05, 32'h1);
      begin
        wait (acc_valid && acc_write);
        err_set <= 5'b00001;
        @(posedge clk);
        err_set <= 5'b00000;
      end
    join
    expect_read(7'h05, 32'h3);
    expect_write(7'h05, 32'h3);
    expect_read(7'h05, 32'h0);
    repeat (3) @(posedge clk);
    if (irq !== 1'b0) begin
      $display("FAIL irq with no error");
      errors++;
    end
    // A counter read in the cycle it counts gives the value before
    fork
      begin
        logic [31:0] data;
        logic [7:0] status;
        access(1'b0, 7'h07, 32'h0, data, status);
        check("counter read as it counts", data, 32'd0);
      end
      begin
        wait (acc_valid);
        lines_done_inc <= 1'b1;
        @(posedge clk);
        lines_done_inc <= 1'b0;
      end
    join
    expect_read(7'h07, 32'd1);
  endtask

  // Back-to-back frames: a read straight after a write, and hop counts other than zero
  task automatic test_back_to_back(input int pairs);
    int starts [$];
    logic [31:0] values [$];
    int first;
    first = in_record.size() + send_queue.size();
    for (int n = 0; n < pairs; n++) begin
      int start;
      logic [31:0] value;
      value = $urandom();
      send_frame(8'd0, 8'h82, value, start);
      starts.push_back(start);
      values.push_back(value);
      send_frame(8'd0, 8'h02, 32'h0, start);
      starts.push_back(start);
      values.push_back(value);
      send_frame(8'd3, 8'h82, 32'hCAFEF00D, start);
      send_frame(8'd0, 8'h03, 32'h0, start);
      starts.push_back(start);
      values.push_back(32'h3F800000);
    end
    drain();
    for (int n = 0; n < starts.size(); n++) begin
      logic [31:0] data;
      logic [7:0] status;
      answer(starts[n], data, status);
      check($sformatf("back-to-back frame %0d data", n), data, values[n]);
      check($sformatf("back-to-back frame %0d status", n), 32'(status), 32'h0);
    end
    check_passing(first);
    expect_write(7'h02, 32'h3A83126F);
  endtask

  // A frame cut by a new frame strobe passes unexecuted
  task automatic test_cut_frame();
    int first;
    int start;
    logic [31:0] data;
    logic [7:0] status;
    first = in_record.size() + send_queue.size();
    send_queue.push_back({1'b1, 8'h00});
    send_queue.push_back({1'b0, 8'h83});
    for (int b = 0; b < 4; b++) begin
      send_queue.push_back({1'b0, 8'h11});
    end
    send_frame(8'd0, 8'h03, 32'h0, start);
    drain();
    answer(start, data, status);
    check("cut write has no effect", data, 32'h3F800000);
    check("frame after a cut one", 32'(status), 32'h0);
    for (int b = 0; b < 4; b++) begin
      check("cut frame data passes", 32'(out_record[first + 12 + 2 + b][7:0]), 32'h11);
    end
    check_passing(first);
  endtask

  // Core reset alone: accesses during it and right after it answer "core in reset" and do nothing
  task automatic test_core_reset();
    logic [31:0] data;
    logic [7:0] status;
    expect_write(7'h03, 32'h11111111);
    rst_pin_n = 1'b0;
    access(1'b1, 7'h03, 32'h22222222, data, status);
    check("write during core reset", 32'(status), 32'h1);
    access(1'b0, 7'h00, 32'h0, data, status);
    check("read during core reset", 32'(status), 32'h1);
    check("read data during core reset", data, 32'h0);
    @(negedge ring_clk);
    rst_pin_n = 1'b1;
    wait (rst_n);
    @(negedge ring_clk);
    access(1'b1, 7'h03, 32'h33333333, data, status);
    check("write right after core reset", 32'(status), 32'h1);
    repeat (20) @(negedge ring_clk);
    expect_read(7'h03, 32'h3F800000);
  endtask

  // Core reset in the middle of accesses, at many points and lengths
  task automatic test_core_reset_mid_access(input int tries);
    for (int n = 0; n < tries; n++) begin
      int start;
      logic [31:0] data;
      logic [7:0] status;
      logic [31:0] value;
      real delay;
      real length;
      value = 32'hA0000000 + n;
      delay = 40.0 + real'($urandom_range(0, 3999)) / 10.0;
      length = (n % 3 == 0) ? 3.0 + real'($urandom_range(0, 300)) / 10.0 : real'($urandom_range(20, 2000)) / 10.0;
      send_frame(8'd0, 8'h82, value, start);
      fork
        begin
          #(delay);
          reset_core(length);
        end
        drain();
      join
      answer(start, data, status);
      repeat (30) @(negedge ring_clk);
      begin
        logic [31:0] after;
        logic [7:0] after_status;
        access(1'b0, 7'h02, 32'h0, after, after_status);
        check("read after a core reset", 32'(after_status), 32'h0);
        if ((status == 8'h01) && (after == value)) begin
          $display("FAIL write took effect with status core in reset (try %0d, delay %0.1f, length %0.1f)", n, delay, length);
          errors++;
        end
        if ((status != 8'h00) && (status != 8'h01)) begin
          $display("FAIL status %02x of a write cut by a core reset", status);
          errors++;
        end
      end
    end
  endtask

  // Ring reset alone in the middle of an access, then an access in the node's first cycle
  task automatic test_ring_reset(input int tries);
    expect_write(7'h03, 32'h44444444);
    for (int n = 0; n < tries; n++) begin
      int start;
      logic [31:0] data;
      logic [7:0] status;
      real delay;
      delay = real'($urandom_range(0, 12 * 40));
      send_frame(8'd0, 8'h82, 32'hB0000000 + n, start);
      #(delay);
      ring_rst_pin_n = 1'b0;
      send_queue.delete();
      repeat (2) @(negedge ring_clk);
      ring_rst_pin_n = 1'b1;
      wait (ring_rst_n);
      @(negedge ring_clk);
      send_frame(8'd0, 8'h03, 32'h0, start);
      drain();
      answer(start, data, status);
      check("read in the first cycle after a ring reset", data, 32'h44444444);
      check("status in the first cycle after a ring reset", 32'(status), 32'h0);
    end
    expect_write(7'h03, 32'h3F800000);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge ring_clk);
    rst_pin_n = 1'b1;
    ring_rst_pin_n = 1'b1;
    wait (core_ready === 1'b1);
    repeat (4) @(negedge ring_clk);
    test_registers();
    test_errors();
    test_back_to_back(10);
    test_cut_frame();
    test_core_reset();
    test_core_reset_mid_access(40);
    test_ring_reset(12);
    test_back_to_back(4);
    if (errors == 0) begin
      $display("PASS ring_tb");
    end else begin
      $display("FAIL ring_tb: %0d errors", errors);
      $error("ring_tb failed");
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL ring_tb: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
