`timescale 1ns/1ps
// Scan flush of the stitched kse: a known pattern through all 16 chains in shift mode
module kse_scan_flush_tb;
  localparam real SHIFT_PERIOD_NS = 35.714;
  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 96;
  localparam int MAX_LENGTH = 4096;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [18:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         irq;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  kse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (128'd0),
    .s_axis_tuser   (12'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .irq            (irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks run together at the shift rate
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  end

  assign ring_clk = clk;

  // Each chain gets its own pseudo-random pattern, opening with a one
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 + 32'(chain) * 32'h9E37_79B9;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
      pattern[chain][0] = 1'b1;
    end
  end

  // Shift: zeros until every chain is full, then the pattern and zeros behind it.
  // Inputs change and outputs are sampled at the falling edge.
  int   fill_cycles;
  int   cycle;
  int   length [CHAINS];
  int   wrong [CHAINS];
  int   unknown [CHAINS];
  int   failures;

  function automatic logic expected_bit(int chain, int position);
    if (position < 0 || position >= PATTERN_BITS)
      return 1'b0;
    return pattern[chain][position];
  endfunction

  initial begin
    if (!$value$plusargs("fill_cycles=%d", fill_cycles))
      fill_cycles = MAX_LENGTH;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

    repeat (fill_cycles) @(negedge clk);

    for (cycle = 0; cycle < fill_cycles + PATTERN_BITS + 8; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (length[chain] < 0 && scan_out[chain]) begin
          length[chain] = cycle;
        end else if (length[chain] >= 0 && scan_out[chain] !== expected_bit(chain, cycle - length[chain])) begin
          wrong[chain]++;
        end
        scan_in[chain] = expected_bit(chain, cycle);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 || wrong[chain] > 0 || unknown[chain] > 0) begin
        failures++;
        $display("CHAIN %0d length %0d broken: %0d wrong and %0d unknown bits", chain, length[chain], wrong[chain], unknown[chain]);
      end else begin
        $display("CHAIN %0d length %0d intact", chain, length[chain]);
      end
    end
    if (failures > 0)
      $error("%0d of %0d chains broken", failures, CHAINS);
    $finish;
  end
endmodule
