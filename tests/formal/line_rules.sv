// Line hand-over between the input port and the sequencer, in the top with the other blocks cut out

module line_rules (
  input  logic        clk,
  output logic        inputs_legal,
  output logic        goal,
  output logic [31:0] lemmas
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] LINE = 3'd2;
  localparam logic [2:0] DISCARD = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  // Free inputs
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic [11:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         m_axis_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;

  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [18:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         irq;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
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

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign inputs_legal = started || !rst_n;

  // A slot is granted only to a line that waits for one, and a line ends only while the sequencer loads it
  assign goal = !(dut.line_grant && dut.u_axis_in.state != REQUEST) && !(dut.line_end && !dut.u_seq.loading);

  // Port state
  logic       waiting;
  logic       tail;
  logic [9:0] held;

  assign waiting = dut.u_axis_in.state == IDLE || dut.u_axis_in.state == REQUEST;
  assign tail = dut.u_axis_in.state == DISCARD || dut.u_axis_in.state == DRAIN;
  assign held = 10'(dut.u_axis_in.beat) + 10'(dut.u_axis_in.main_valid) + 10'(dut.u_axis_in.skid_valid);

  always_comb begin
    lemmas = '1;

    // A grant lasts one cycle, and the sequencer loads from it until the line ends
    lemmas[0] = !(dut.line_grant && !dut.u_seq.loading);
    lemmas[1] = dut.u_seq.loading == ((dut.u_axis_in.state == REQUEST && dut.line_grant)
                                      || (!waiting && (!dut.u_axis_in.pop_done || dut.line_end)));
    lemmas[2] = !dut.line_end || tail;

    // Beat bookkeeping of the port
    lemmas[3] = dut.u_axis_in.state <= DRAIN;
    lemmas[4] = !dut.u_axis_in.skid_valid || dut.u_axis_in.main_valid;
    lemmas[5] = !waiting || (!dut.u_axis_in.main_valid && !dut.u_axis_in.skid_valid && !dut.s_axis_tready);
    lemmas[6] = dut.u_axis_in.state != DRAIN || !dut.s_axis_tready;
    lemmas[7] = dut.u_axis_in.state != LINE || dut.s_axis_tready == !dut.u_axis_in.skid_valid;
    lemmas[8] = dut.u_axis_in.state != LINE || held == 10'(dut.u_axis_in.port_count);
    lemmas[9] = dut.u_axis_in.state != LINE || (!dut.u_axis_in.pop_done && !dut.line_end);
    lemmas[10] = dut.u_axis_in.state != LINE || !dut.u_axis_in.main_valid || !dut.u_axis_in.main_last;
    lemmas[11] = dut.u_axis_in.state != LINE || !dut.u_axis_in.skid_valid || !dut.u_axis_in.skid_last;
    lemmas[12] = !tail || dut.u_axis_in.pop_done || dut.u_axis_in.main_valid;
    lemmas[13] = !tail || dut.u_axis_in.pop_done || !dut.u_axis_in.skid_valid
              || (!dut.u_axis_in.main_last && dut.u_axis_in.beat != 9'd511
                  && (dut.u_axis_in.skid_last || dut.u_axis_in.beat == 9'd510));
    lemmas[14] = !tail || dut.u_axis_in.pop_done || dut.u_axis_in.skid_valid
              || dut.u_axis_in.main_last || dut.u_axis_in.beat == 9'd511;
    lemmas[15] = !tail || !dut.u_axis_in.pop_done || (!dut.u_axis_in.main_valid && !dut.u_axis_in.skid_valid);
    lemmas[16] = !dut.line_end || dut.u_axis_in.pop_done;
  end

endmodule
