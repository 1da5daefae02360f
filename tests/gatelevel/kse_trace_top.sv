// The top-level testbench with a trace monitor on the ports of its dut

module kse_trace_top;
  kse_tb bench ();

  // The final netlist has live scan chains, so functional mode is forced here and does not rest on
  // the bench's own settings. scan_out is left untraced because the RTL ties it to zero.
  initial begin
    force bench.scan_en = 1'b0;
    force bench.test_mode = 1'b0;
    force bench.scan_in = 16'h0000;
  end

  kse_trace_monitor monitor (
    .clk            (bench.clk),
    .ring_clk       (bench.ring_clk),
    .s_axis_tready  (bench.s_axis_tready),
    .m_axis_tdata   (bench.m_axis_tdata),
    .m_axis_tuser   (bench.m_axis_tuser),
    .m_axis_tvalid  (bench.m_axis_tvalid),
    .m_axis_tlast   (bench.m_axis_tlast),
    .m_axis_tready  (bench.m_axis_tready),
    .irq            (bench.irq),
    .ring_out_data  (bench.ring_out_data),
    .ring_out_frame (bench.ring_out_frame)
  );
endmodule
