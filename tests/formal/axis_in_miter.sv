// Input port and its mutant on the same inputs, with the port's beat bookkeeping as lemmas

module axis_in_miter (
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
  logic         run;
  logic [127:0] s_axis_tdata;
  logic [11:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         line_grant;
  logic [1:0]   line_slot;
  logic         wr_ready;

  // Outputs of each copy
  typedef struct packed {
    logic         s_axis_tready;
    logic         line_req;
    logic [7:0]   line_num;
    logic         line_cal;
    logic         line_end;
    logic         line_ok;
    logic         wr_valid;
    logic [9:0]   wr_addr;
    logic [255:0] wr_data;
    logic         in_stall;
    logic         err_tag;
  } ports_t;

  ports_t port_original;
  ports_t port_mutant;

  kse_axis_in original (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (port_original.s_axis_tready),
    .line_req      (port_original.line_req),
    .line_num      (port_original.line_num),
    .line_cal      (port_original.line_cal),
    .line_grant    (line_grant),
    .line_slot     (line_slot),
    .line_end      (port_original.line_end),
    .line_ok       (port_original.line_ok),
    .wr_valid      (port_original.wr_valid),
    .wr_addr       (port_original.wr_addr),
    .wr_data       (port_original.wr_data),
    .wr_ready      (wr_ready),
    .in_stall      (port_original.in_stall),
    .err_tag       (port_original.err_tag)
  );

  kse_axis_in_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (port_mutant.s_axis_tready),
    .line_req      (port_mutant.line_req),
    .line_num      (port_mutant.line_num),
    .line_cal      (port_mutant.line_cal),
    .line_grant    (line_grant),
    .line_slot     (line_slot),
    .line_end      (port_mutant.line_end),
    .line_ok       (port_mutant.line_ok),
    .wr_valid      (port_mutant.wr_valid),
    .wr_addr       (port_mutant.wr_addr),
    .wr_data       (port_mutant.wr_data),
    .wr_ready      (wr_ready),
    .in_stall      (port_mutant.in_stall),
    .err_tag       (port_mutant.err_tag)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The sequencer grants a slot only to a line that waits for one (proved in the top by line_rules.sby).
  assign inputs_legal = (started || !rst_n) && !(line_grant && original.state != REQUEST);

  assign goal = port_original == port_mutant;

  // Both copies hold the same state
  logic same_state;

  assign same_state = original.state == mutant.state
                   && original.peek_valid == mutant.peek_valid
                   && original.peek_user == mutant.peek_user
                   && original.slot == mutant.slot
                   && original.port_count == mutant.port_count
                   && original.main_valid == mutant.main_valid
                   && original.main_data == mutant.main_data
                   && original.main_user == mutant.main_user
                   && original.main_last == mutant.main_last
                   && original.skid_valid == mutant.skid_valid
                   && original.skid_data == mutant.skid_data
                   && original.skid_user == mutant.skid_user
                   && original.skid_last == mutant.skid_last
                   && original.low_data == mutant.low_data
                   && original.beat == mutant.beat
                   && original.line_bad == mutant.line_bad
                   && original.pop_done == mutant.pop_done;

  // Beat bookkeeping of the original
  logic       waiting;
  logic       tail;
  logic [9:0] held;

  assign waiting = original.state == IDLE || original.state == REQUEST;
  assign tail = original.state == DISCARD || original.state == DRAIN;
  assign held = 10'(original.beat) + 10'(original.main_valid) + 10'(original.skid_valid);

  always_comb begin
    lemmas = '1;
    lemmas[0] = same_state;
    lemmas[1] = original.state <= DRAIN;
    lemmas[2] = !original.skid_valid || original.main_valid;
    lemmas[3] = !waiting || (!original.main_valid && !original.skid_valid && !original.s_axis_tready);
    lemmas[4] = original.state != DRAIN || !original.s_axis_tready;
    lemmas[5] = original.state != LINE || original.s_axis_tready == !original.skid_valid;

    // In a line every beat taken is counted, and none of them is the last
    lemmas[6] = original.state != LINE || held == 10'(original.port_count);
    lemmas[7] = original.state != LINE || (!original.pop_done && !original.line_end);
    lemmas[8] = original.state != LINE || !original.main_valid || !original.main_last;
    lemmas[9] = original.state != LINE || !original.skid_valid || !original.skid_last;

    // After the last beat was taken it is the newest entry, until it leaves
    lemmas[10] = !tail || original.pop_done || original.main_valid;
    lemmas[11] = !tail || original.pop_done || !original.skid_valid
              || (!original.main_last && original.beat != 9'd511 && (original.skid_last || original.beat == 9'd510));
    lemmas[12] = !tail || original.pop_done || original.skid_valid
              || original.main_last || original.beat == 9'd511;
    lemmas[13] = !tail || !original.pop_done || (!original.main_valid && !original.skid_valid);
    lemmas[14] = !original.line_end || original.pop_done;
  end

endmodule
