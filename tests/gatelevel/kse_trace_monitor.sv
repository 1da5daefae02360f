// Prints every event at the outputs of kse with its cycle number, for comparing netlists

module kse_trace_monitor (
  input logic        clk,
  input logic        ring_clk,
  input logic        s_axis_tready,
  input logic [63:0] m_axis_tdata,
  input logic [18:0] m_axis_tuser,
  input logic        m_axis_tvalid,
  input logic        m_axis_tlast,
  input logic        m_axis_tready,
  input logic        irq,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_frame
);

  longint     core_cycle = 0;
  longint     ring_cycle = 0;
  logic       last_ready;
  logic       last_irq;
  logic [8:0] last_ring;

  // Sampled at the rising edge, before the design's own updates
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      $display("TRACE core %0d beat %016h %05h %b", core_cycle, m_axis_tdata, m_axis_tuser, m_axis_tlast);
    if (core_cycle == 0 || s_axis_tready !== last_ready)
      $display("TRACE core %0d ready %b", core_cycle, s_axis_tready);
    if (core_cycle == 0 || irq !== last_irq)
      $display("TRACE core %0d irq %b", core_cycle, irq);
    last_ready <= s_axis_tready;
    last_irq <= irq;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_cycle == 0 || {ring_out_frame, ring_out_data} !== last_ring)
      $display("TRACE ring %0d byte %b %02h", ring_cycle, ring_out_frame, ring_out_data);
    last_ring <= {ring_out_frame, ring_out_data};
    ring_cycle <= ring_cycle + 1;
  end

endmodule
