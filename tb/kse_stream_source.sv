`timescale 1ns/1ps
// Input stream driver for the k-space beats of a case
module kse_stream_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] s_axis_tdata,
  output logic [11:0]  s_axis_tuser,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast,
  input  logic         s_axis_tready
);
  localparam int BEATS = 65536;
  localparam int LINES = 128;

  // {gap[15:0], 3'b0, tlast, tuser[11:0], tdata[127:0]} as in the case files
  logic [159:0] beats [BEATS];

  int   count;
  int   accepted;
  int   stalls;
  int   since_release;
  int   gap_left;
  logic running;
  logic random_gaps;
  logic ready_seen;
  logic skip_first_gap;
  logic [31:0] random_state;
  logic [31:0] draw;

  // edges at which the first and the last beat of each line of 512 were taken
  int   cycle;
  int   line_first [LINES];
  int   line_last [LINES];

  initial begin
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    count = 0;
    accepted = 0;
    stalls = 0;
    since_release = 0;
    gap_left = 0;
    running = 1'b0;
    random_gaps = 1'b0;
    ready_seen = 1'b0;
    skip_first_gap = 1'b0;
    random_state = 32'h1D872B41;
    cycle = 0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Cycles to hold tvalid low ahead of beat index
  function automatic int gap_before(input int index);
    int gap;

    gap = beats[index][159:144];
    if (index == 0 && skip_first_gap)
      gap = 0;
    if (random_gaps) begin
      draw = next_random();
      if (draw[6:0] == 7'd0)
        gap += 20 + int'(draw[15:8]);
      else if (draw[2:0] == 3'd0)
        gap += 1 + int'(draw[10:8]);
    end
    return gap;
  endfunction

  // Drive at the falling edge for the next rising edge. s_axis_tready comes
  // from a register, so its value now is the one that edge will see.
  always @(negedge clk) begin
    // the rising edge just passed
    cycle++;
    if (s_axis_tvalid && ready_seen) begin
      if (accepted / 512 < LINES && accepted % 512 == 0)
        line_first[accepted / 512] = cycle;
      if (accepted / 512 < LINES && accepted % 512 == 511)
        line_last[accepted / 512] = cycle;
      accepted++;
      s_axis_tvalid = 1'b0;
      if (accepted < count)
        gap_left = gap_before(accepted);
    end else if (s_axis_tvalid && since_release >= 3 && rst_n) begin
      // a reset since that edge has cleared the core's count
      stalls++;
    end

    if (!running)
      s_axis_tvalid = 1'b0;
    else if (!s_axis_tvalid && accepted < count) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        s_axis_tdata = beats[accepted][127:0];
        s_axis_tuser = beats[accepted][139:128];
        s_axis_tlast = beats[accepted][140];
        s_axis_tvalid = 1'b1;
      end
    end
    // the coming rising edge; the top changes rst_n only just after a rising
    // edge, and the core counts from the third edge after its release
    ready_seen = s_axis_tready;
    if (rst_n)
      since_release++;
    else
      since_release = 0;
  end

  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  task automatic put(input int index, input logic [159:0] beat);
    beats[index] = beat;
  endtask

  // Starts a stream of number beats from the start of the array. A beat still
  // on offer, as after a core reset, is withdrawn.
  task automatic start(input int number, input logic with_gaps);
    s_axis_tvalid = 1'b0;
    count = number;
    accepted = 0;
    random_gaps = with_gaps;
    gap_left = number > 0 ? gap_before(0) : 0;
    running = 1'b1;
  endtask

  // Withdraws the beat on offer at the next falling edge
  task automatic stop();
    running = 1'b0;
  endtask

  task automatic seed(input int value);
    random_state = 32'h1D872B41 ^ value;
    if (random_state == 0)
      random_state = 32'h1;
  endtask
endmodule
