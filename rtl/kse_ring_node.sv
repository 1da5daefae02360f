// Control ring node, ring clock domain.
// Bytes pass through a 12-stage delay line. A frame with hop count 0 becomes one register
// access across the four-phase handshake: a read leaves once its command byte is in, a write
// once its data is in and byte 6 is known not to start a new frame. Each executed frame takes
// a 2-bit sequence number at the input side; the output side counts executed frames the same
// way and fills data and status from that frame's answer entry as the bytes leave.

module kse_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        req,
  output logic [7:0]  cmd,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic        core_ready,
  input  logic [31:0] rdata,
  input  logic [7:0]  rstatus
);

  localparam int DEPTH = 12;
  localparam logic [2:0] OUTSIDE = 3'd7;

  localparam logic [7:0] STATUS_CORE_RESET = 8'h01;
  localparam logic [7:0] STATUS_LATE = 8'h03;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  logic [7:0] pipe_data [DEPTH - 1:0];
  logic       pipe_frame [DEPTH - 1:0];

  logic       ack_sync;
  logic       core_ready_sync;

  // Input side
  logic [2:0] in_index;
  logic       in_exec;
  logic       in_write;
  logic [1:0] in_seq;
  logic [1:0] in_seq_next;
  logic       launch_read;
  logic       launch_write;

  // Pending access and handshake
  logic        pend_valid;
  logic [7:0]  pend_cmd;
  logic [31:0] pend_wdata;
  logic [1:0]  pend_seq;
  state_t      state;
  logic [1:0]  act_seq;
  logic        act_read;
  logic        take;
  logic        answer_valid;
  logic [1:0]  answer_seq;
  logic [7:0]  answer_status;
  logic [31:0] answer_data;

  // Answer entries, one per sequence number
  logic        entry_complete [3:0];
  logic        entry_valid [3:0];
  logic [7:0]  entry_status [3:0];
  logic [31:0] entry_data [3:0];

  // Output side
  logic [2:0] out_index;
  logic       out_exec;
  logic       out_write;
  logic       out_use;
  logic [1:0] out_seq;
  logic [1:0] out_seq_next;
  logic       frame_start;
  logic       out_filled;
  logic       out_answered;
  logic [7:0] out_byte;

  kse_sync2 #(
    .WIDTH (2)
  ) u_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_ready, ack}),
    .q     ({core_ready_sync, ack_sync})
  );

  // Delay line; the hop count is decremented between stages 1 and 2
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        pipe_data[stage] <= '0;
        pipe_frame[stage] <= 1'b0;
      end
    end else begin
      pipe_data[0] <= ring_in_data;
      pipe_frame[0] <= ring_in_frame;
      pipe_data[1] <= (in_index == 3'd0) ? (pipe_data[0] - 8'd1) : pipe_data[0];
      pipe_frame[1] <= pipe_frame[0];
      for (int stage = 2; stage < DEPTH - 1; stage++) begin
        pipe_data[stage] <= pipe_data[stage - 1];
        pipe_frame[stage] <= pipe_frame[stage - 1];
      end
      pipe_data[DEPTH - 1] <= out_byte;
      pipe_frame[DEPTH - 1] <= pipe_frame[DEPTH - 2];
    end
  end

  assign ring_out_data = pipe_data[DEPTH - 1];
  assign ring_out_frame = pipe_frame[DEPTH - 1];

  // Input parser: index of the byte in stage 1
  assign in_seq_next = in_seq + 2'd1;
  assign launch_read = (in_index == 3'd1) && in_exec && !pipe_data[0][7];
  assign launch_write = (in_index == 3'd5) && in_exec && in_write && !ring_in_frame;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_index <= OUTSIDE;
      in_exec <= 1'b0;
      in_write <= 1'b0;
      in_seq <= '0;
    end else begin
      if (ring_in_frame) begin
        in_index <= 3'd0;
      end else if (in_index < 3'd6) begin
        in_index <= in_index + 3'd1;
      end else begin
        in_index <= OUTSIDE;
      end
      if (in_index == 3'd0) begin
        in_exec <= (pipe_data[0] == 8'd0);
        if (pipe_data[0] == 8'd0) begin
          in_seq <= in_seq_next;
        end
      end
      if (in_index == 3'd1) begin
        in_write <= pipe_data[0][7];
      end
    end
  end

  // Pending access: the command and data are still in the delay line when it is taken
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pend_valid <= 1'b0;
    end else if (launch_read || launch_write) begin
      pend_valid <= 1'b1;
    end else if (take) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch_read) begin
      pend_cmd <= pipe_data[0];
      pend_seq <= in_seq;
    end
    if (launch_write) begin
      pend_cmd <= pipe_data[4];
      pend_wdata <= {pipe_data[0], pipe_data[1], pipe_data[2], pipe_data[3]};
      pend_seq <= in_seq;
    end
  end

  // Handshake
  assign take = pend_valid && (state == IDLE) && !ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      act_seq <= '0;
      act_read <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take && core_ready_sync) begin
            req <= 1'b1;
            state <= REQUEST;
          end
          if (take) begin
            act_seq <= pend_seq;
            act_read <= !pend_cmd[7];
          end
        end
        REQUEST: begin
          if (ack_sync || !core_ready_sync) begin
            req <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Holding registers stay stable through a ring reset for a handshake the core has begun
  always_ff @(posedge ring_clk) begin
    if (take) begin
      cmd <= pend_cmd;
      wdata <= pend_wdata;
    end
  end

  // Answer of the access: the core's, or "core in reset" when its ready is low
  always_comb begin
    answer_valid = 1'b0;
    answer_seq = act_seq;
    answer_status = rstatus;
    answer_data = act_read ? rdata : 32'd0;
    if ((state == IDLE) && take && !core_ready_sync) begin
      answer_valid = 1'b1;
      answer_seq = pend_seq;
      answer_status = STATUS_CORE_RESET;
      answer_data = '0;
    end else if ((state == REQUEST) && ack_sync) begin
      answer_valid = 1'b1;
    end else if ((state == REQUEST) && !core_ready_sync) begin
      answer_valid = 1'b1;
      answer_status = STATUS_CORE_RESET;
      answer_data = '0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int index = 0; index < 4; index++) begin
        entry_complete[index] <= 1'b0;
        entry_valid[index] <= 1'b0;
      end
    end else begin
      if ((in_index == 3'd0) && (pipe_data[0] == 8'd0)) begin
        entry_complete[in_seq_next] <= 1'b0;
        entry_valid[in_seq_next] <= 1'b0;
      end
      if ((in_index == 3'd6) && in_exec) begin
        entry_complete[in_seq] <= 1'b1;
      end
      if (answer_valid) begin
        entry_valid[answer_seq] <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_valid) begin
      entry_status[answer_seq] <= answer_status;
      entry_data[answer_seq] <= answer_data;
    end
  end

  // Output parser: index of the byte in the stage before the output
  assign frame_start = (out_index == 3'd0);
  assign out_seq_next = out_seq + 2'd1;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_index <= OUTSIDE;
      out_exec <= 1'b0;
      out_write <= 1'b0;
      out_use <= 1'b0;
      out_seq <= '0;
    end else begin
      if (pipe_frame[DEPTH - 3]) begin
        out_index <= 3'd0;
      end else if (out_index < 3'd6) begin
        out_index <= out_index + 3'd1;
      end else begin
        out_index <= OUTSIDE;
      end
      if (frame_start) begin
        out_exec <= (pipe_data[DEPTH - 2] == 8'hFF);
        if (pipe_data[DEPTH - 2] == 8'hFF) begin
          out_seq <= out_seq_next;
        end
      end
      if (out_index == 3'd1) begin
        out_write <= pipe_data[DEPTH - 2][7];
      end
      if (out_index == 3'd2) begin
        out_use <= entry_valid[out_seq];
      end
    end
  end

  // A read decides at byte 2 whether its answer came in time; a write decides at byte 6
  assign out_filled = out_exec && entry_complete[out_seq];
  assign out_answered = (out_index == 3'd2) ? entry_valid[out_seq] : (out_write ? entry_valid[out_seq] : out_use);

  // Data bytes 2 to 5 are bytes 0 to 3 of the answer
  logic [1:0] out_data_byte;

  assign out_data_byte = 2'(out_index - 3'd2);

  always_comb begin
    out_byte = pipe_data[DEPTH - 2];
    if (out_filled && (out_index >= 3'd2) && (out_index <= 3'd5) && !out_write) begin
      out_byte = out_answered ? entry_data[out_seq][8 * out_data_byte +: 8] : 8'd0;
    end
    if (out_filled && (out_index == 3'd6)) begin
      out_byte = out_answered ? entry_status[out_seq] : STATUS_LATE;
    end
  end

endmodule
