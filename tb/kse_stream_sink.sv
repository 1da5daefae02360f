`timescale 1ns/1ps
// Output stream receiver that compares every beat with the expected list
module kse_stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] m_axis_tdata,
  input  logic [18:0] m_axis_tuser,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);
  localparam int BEATS = 32768;
  localparam int LINES = 512;

  // {12'b0, tlast, tuser[18:0], tdata[63:0]} as in the case files
  logic [95:0] expected [BEATS];

  int   count;
  int   received;
  int   errors;
  int   stalls;
  int   stall_run;
  int   longest_stall;
  int   long_stalls;
  int   blocked_left;
  int   order_line;
  int   cycle;
  int   hold_left;
  int   lines;
  int   line_end_cycle [LINES];
  real  first_beat_ns;
  real  last_line_ns;
  logic random_ready;
  logic [31:0] random_state;
  logic [31:0] draw;

  initial begin
    m_axis_tready = 1'b1;
    count = 0;
    received = 0;
    errors = 0;
    stalls = 0;
    stall_run = 0;
    longest_stall = 0;
    long_stalls = 0;
    blocked_left = 0;
    order_line = -1;
    cycle = 0;
    hold_left = 0;
    lines = 0;
    first_beat_ns = 0.0;
    last_line_ns = 0.0;
    random_ready = 1'b0;
    random_state = 32'h6C078965;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Runs of ready and of stall, some longer than a pair of targets (96 cycles)
  // so that the lanes have to stop
  task automatic choose_ready();
    if (hold_left > 0) begin
      hold_left--;
      return;
    end
    draw = next_random();
    m_axis_tready = !m_axis_tready;
    if (m_axis_tready)
      hold_left = 1 + int'(draw[5:0]);
    else if (draw[12:8] == 5'd0)
      hold_left = 100 + int'(draw[23:16]);
    else
      hold_left = int'(draw[3:0]);
  endtask

  // Decide at the falling edge for the next rising edge. The outputs come from
  // registers, so what is seen now is what that edge takes.
  always @(negedge clk) begin
    cycle++;
    if (blocked_left > 0) begin
      blocked_left--;
      m_axis_tready = 1'b0;
    end else if (random_ready) begin
      choose_ready();
    end else begin
      m_axis_tready = 1'b1;
    end

    if (rst_n && m_axis_tvalid && !m_axis_tready) begin
      stalls++;
      stall_run++;
      if (stall_run == 100)
        long_stalls++;
      if (stall_run > longest_stall)
        longest_stall = stall_run;
    end else begin
      stall_run = 0;
    end
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (received >= count) begin
        errors++;
        $display("[%0t] output mismatch: beat %0d beyond the %0d expected: tdata 0x%016h tuser 0x%05h tlast %b",
                 $realtime, received, count, m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end else if (order_line >= 0) begin
        if ({m_axis_tlast, m_axis_tuser} !== order_tags(received))
          begin
          errors++;
          $display("[%0t] output mismatch at beat %0d of line %0d: tuser 0x%05h (line %0d coil %0d kx %0d) tlast %b, expected tuser 0x%05h tlast %b",
                   $realtime, received, order_line, m_axis_tuser, m_axis_tuser[18:11], m_axis_tuser[10:8], m_axis_tuser[7:0], m_axis_tlast,
                   order_tags(received) & 20'hFFFFF, order_tags(received) >> 19);
        end
      end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected[received][83:0]) begin
        errors++;
        $display("[%0t] output mismatch at beat %0d of %0d: tdata 0x%016h tuser 0x%05h (line %0d coil %0d kx %0d) tlast %b, expected tdata 0x%016h tuser 0x%05h (line %0d coil %0d kx %0d) tlast %b",
                 $realtime, received, count,
                 m_axis_tdata, m_axis_tuser, m_axis_tuser[18:11], m_axis_tuser[10:8], m_axis_tuser[7:0], m_axis_tlast,
                 expected[received][63:0], expected[received][82:64], expected[received][82:75], expected[received][74:72],
                 expected[received][71:64], expected[received][83]);
      end
      if (received == 0)
        first_beat_ns = $realtime;
      if (m_axis_tlast) begin
        if (lines < LINES)
          line_end_cycle[lines] = cycle;
        lines++;
        last_line_ns = $realtime;
      end
      received++;
    end
  end

  // {tlast, tuser} of beat index of one missing line: each group gives every
  // target in turn, two points a beat, and points above 255 are left out
  int lanes = 8;

  function automatic logic [19:0] order_tags(input int index);
    int whole;
    int left;
    int target;
    int point;

    whole = 256 / lanes;
    if (index < whole * 4 * lanes) begin
      target = index % (4 * lanes) / (lanes / 2);
      point = lanes * (index / (4 * lanes)) + 2 * (index % (lanes / 2));
    end else begin
      left = (256 - whole * lanes) / 2;
      target = (index - whole * 4 * lanes) / left;
      point = whole * lanes + 2 * ((index - whole * 4 * lanes) % left);
    end
    return {index == 1023, 8'(order_line), 3'(target), 8'(point)};
  endfunction

  task automatic load(input string path);
    $readmemh(path, expected);
  endtask

  // Expects one missing line whose data is not known; only its tags are checked
  task automatic start_line(input int line);
    count = 1024;
    received = 0;
    lines = 0;
    random_ready = 1'b0;
    hold_left = 0;
    order_line = line;
  endtask

  task automatic start(input int number, input logic with_stalls);
    order_line = -1;
    count = number;
    received = 0;
    lines = 0;
    random_ready = with_stalls;
    hold_left = 0;
  endtask

  // Holds m_axis_tready low for a number of cycles
  task automatic block(input int cycles);
    blocked_left = cycles;
  endtask

  task automatic seed(input int value);
    random_state = 32'h6C078965 ^ (value * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h1;
  endtask
endmodule
