`timescale 1ns/1ps
// Control ring master, and checker of the bytes that the node passes on
module kse_ring_driver #(
  parameter int LATENCY = 12
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);
  localparam int DEPTH = 1024;
  localparam int TAGS = 256;

  // Bytes are driven and sampled at the falling edge. Entry e of every log
  // belongs to rising edge e: the byte that the node takes there, and the
  // output that a following node would take there.
  int edge_count;
  int errors;
  int checked_bytes;
  int since_release;
  int clean_edges;
  logic [31:0] random_state;

  logic [7:0] in_data_log [DEPTH];
  logic       in_frame_log [DEPTH];
  logic [2:0] in_position_log [DEPTH];
  logic       in_execute_log [DEPTH];
  logic       in_write_log [DEPTH];
  logic       in_valid_log [DEPTH];
  logic [7:0] out_data_log [DEPTH];
  logic       out_frame_log [DEPTH];
  logic       out_valid_log [DEPTH];

  // frame model of the input side
  logic [2:0] position;
  logic       execute;
  logic       write;
  int         frame_first_edge;

  // transmit queue: {frame, byte} and the frame's tag on its first byte
  logic [8:0] transmit_queue [$];
  int         transmit_tag [$];
  int         next_tag;
  int         frame_start [TAGS];
  int         frame_length [TAGS];

  initial begin
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    edge_count = 0;
    errors = 0;
    checked_bytes = 0;
    since_release = 0;
    clean_edges = 0;
    random_state = 32'h2545F491;
    position = 3'd7;
    execute = 1'b0;
    write = 1'b0;
    frame_first_edge = 0;
    next_tag = 0;
    for (int i = 0; i < TAGS; i++) begin
      frame_start[i] = -1;
      frame_length[i] = 0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      in_valid_log[i] = 1'b0;
      out_valid_log[i] = 1'b0;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void complain(string text);
    errors++;
    $display("[%0t] ring mismatch: %s", $realtime, text);
  endfunction

  always @(negedge ring_clk) begin
    int slot;
    int source;
    logic valid_capture;
    logic [8:0] entry;
    logic [31:0] idle;
    int tag;

    slot = edge_count % DEPTH;

    // Reset tracking. The top changes ring_rst_n only just after a rising
    // edge, so its value now is the one at the coming edge. The node's own
    // reset is released through two flip-flops, so the third edge with
    // ring_rst_n high is the first at which it takes a byte.
    if (!ring_rst_n)
      since_release = 0;
    else
      since_release++;
    valid_capture = since_release >= 3;

    // output side
    out_data_log[slot] = ring_out_data;
    out_frame_log[slot] = ring_out_frame;
    out_valid_log[slot] = ring_rst_n && clean_edges >= LATENCY;
    if (out_valid_log[slot] && edge_count >= LATENCY) begin
      source = (edge_count - LATENCY) % DEPTH;
      check_output(source, slot);
    end
    clean_edges = valid_capture ? clean_edges + 1 : 0;

    // input side
    tag = -1;
    if (transmit_queue.size() > 0) begin
      entry = transmit_queue.pop_front();
      tag = transmit_tag.pop_front();
    end else begin
      idle = next_random();
      entry = {1'b0, idle[7:0]};
    end
    ring_in_frame = entry[8];
    ring_in_data = entry[7:0];
    if (tag >= 0)
      frame_start[tag % TAGS] = edge_count;

    if (!valid_capture) begin
      position = 3'd7;
      execute = 1'b0;
      write = 1'b0;
    end else if (entry[8]) begin
      // A frame cut short by this strobe passes on unexecuted: none of its
      // bytes may be replaced. Its bytes leave the node later than now.
      if (position < 3'd6)
        for (int e = frame_first_edge; e < edge_count; e++)
          in_execute_log[e % DEPTH] = 1'b0;
      position = 3'd0;
      execute = entry[7:0] == 8'd0;
      write = 1'b0;
      frame_first_edge = edge_count;
    end else if (position != 3'd7) begin
      position = position + 3'd1;
      if (position == 3'd1)
        write = entry[7];
    end
    in_data_log[slot] = entry[7:0];
    in_frame_log[slot] = entry[8];
    in_position_log[slot] = position;
    in_execute_log[slot] = execute;
    in_write_log[slot] = write;
    in_valid_log[slot] = valid_capture;

    edge_count++;
  end

  // Expected output: the byte taken LATENCY edges earlier, with the hop count
  // less one, and the data and status of an executed frame left to the access
  task automatic check_output(input int source, input int slot);
    logic [7:0] expected;
    logic compare;

    if (!in_valid_log[source])
      return;
    checked_bytes++;
    if (out_frame_log[slot] !== in_frame_log[source]) begin
      complain($sformatf("edge %0d: ring_out_frame %b, %b taken at edge %0d", edge_count, out_frame_log[slot], in_frame_log[source], edge_count - LATENCY));
      return;
    end
    expected = in_data_log[source];
    compare = 1'b1;
    case (in_position_log[source])
      3'd0: expected = in_data_log[source] - 8'd1;
      3'd2, 3'd3, 3'd4, 3'd5: compare = !(in_execute_log[source] && !in_write_log[source]);
      3'd6: compare = !in_execute_log[source];
      default: compare = 1'b1;
    endcase
    if (compare && out_data_log[slot] !== expected)
      complain($sformatf("edge %0d: ring_out_data 0x%02h, 0x%02h for byte %0d of a frame (7 is outside) taken at edge %0d",
                         edge_count, out_data_log[slot], expected, in_position_log[source], edge_count - LATENCY));
  endtask

  // Queues a frame of length bytes (7, or fewer to cut it with the next strobe)
  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data,
                            input logic [7:0] status, input int length, output int tag);
    logic [7:0] bytes [7];

    bytes[0] = hop;
    bytes[1] = command;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    bytes[6] = status;
    tag = next_tag;
    next_tag++;
    frame_start[tag % TAGS] = -1;
    frame_length[tag % TAGS] = length;
    for (int i = 0; i < length; i++) begin
      transmit_queue.push_back({i == 0, bytes[i]});
      transmit_tag.push_back(i == 0 ? tag : -1);
    end
  endtask

  // Edge that takes the first byte of a queued frame, once it has been sent
  task automatic wait_sent(input int tag, output int start);
    while (frame_start[tag % TAGS] < 0)
      @(posedge ring_clk);
    start = frame_start[tag % TAGS];
  endtask

  // Bytes of a frame as they left the node; dropped when a ring reset hid any
  task automatic wait_frame(input int tag, output logic [7:0] bytes [7], output logic dropped);
    int start;
    int slot;

    wait_sent(tag, start);
    while (edge_count <= start + LATENCY + frame_length[tag % TAGS] - 1)
      @(posedge ring_clk);
    dropped = 1'b0;
    for (int i = 0; i < 7; i++) begin
      slot = (start + LATENCY + i) % DEPTH;
      bytes[i] = out_data_log[slot];
      if (i < frame_length[tag % TAGS] && !out_valid_log[slot])
        dropped = 1'b1;
    end
    if (!dropped && out_frame_log[(start + LATENCY) % DEPTH] !== 1'b1)
      complain($sformatf("frame taken at edge %0d left without its strobe", start));
  endtask

  // One register access with hop count 0
  task automatic access(input logic write_access, input logic [6:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output logic [7:0] status);
    int tag;
    logic [7:0] bytes [7];
    logic dropped;
    logic [31:0] filler;

    filler = next_random();
    send_frame(8'd0, {write_access, address}, write_access ? write_data : filler, filler[15:8], 7, tag);
    wait_frame(tag, bytes, dropped);
    read_data = {bytes[5], bytes[4], bytes[3], bytes[2]};
    status = bytes[6];
    if (dropped)
      complain($sformatf("access to 0x%02h was lost", address));
    if (status > 8'd3)
      complain($sformatf("access to 0x%02h answered status 0x%02h", address, status));
    if (!write_access && status != 8'd0 && read_data !== 32'd0)
      complain($sformatf("read of 0x%02h with status %0d returned 0x%08h, not 0", address, status, read_data));
  endtask
endmodule
