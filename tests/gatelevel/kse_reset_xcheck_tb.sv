`timescale 1ns/1ps
// Four-state reset check of kse: every control output known once the resets have acted
module kse_reset_xcheck_tb;
  localparam real CORE_PERIOD_NS = 8.928;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 3.17;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 400;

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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Idle inputs, functional mode
  initial begin
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Registers start unknown; both resets are asserted from the start and released together
  logic core_checking;
  logic ring_checking;
  int   core_checks;
  int   ring_checks;
  int   unknowns;
  int   unknown_cycles [string];
  real  first_unknown_ns [string];

  initial begin
    core_checking = 1'b0;
    ring_checking = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(negedge clk);
    core_checking = 1'b1;
    @(negedge ring_clk);
    ring_checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    foreach (unknown_cycles[name])
      $display("[%0.3f ns] first unknown %s, unknown in %0d checked cycles", first_unknown_ns[name], name, unknown_cycles[name]);
    if (unknowns == 0 && core_checks > 0 && ring_checks > 0) begin
      $display("PASS reset_xcheck: %0d core cycles and %0d ring cycles, no unknown control output", core_checks, ring_checks);
    end else begin
      $display("FAIL reset_xcheck: %0d unknown values in %0d core cycles and %0d ring cycles", unknowns, core_checks, ring_checks);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  // Sampled at falling edges, away from the design's own edges
  task automatic report(string name);
    unknowns++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown_ns[name] = $realtime;
    end
    unknown_cycles[name]++;
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(s_axis_tready))
        report("s_axis_tready");
      if ($isunknown(m_axis_tvalid))
        report("m_axis_tvalid");
      if ($isunknown(m_axis_tlast))
        report("m_axis_tlast");
      if ($isunknown(irq))
        report("irq");
      if ($isunknown(scan_out))
        report("scan_out");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_frame))
        report("ring_out_frame");
    end
  end
endmodule
