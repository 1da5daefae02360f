// The top-level testbench with a trace monitor on the ports of its dut

module kse_trace_top;
  kse_tb bench ();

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
