`timescale 1ns/1ps
// Behavioural stand-in of the engine's ports for the testbench's own checks
module kse #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [18:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         irq,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  // Seeded faults for the bench's own unit test
  int fault;
  initial begin
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
  end

  // resets
  logic [1:0] core_sync;
  logic [1:0] ring_sync;
  logic core_rst_n;
  logic node_rst_n;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) core_sync <= 2'b00;
    else core_sync <= {core_sync[0], 1'b1};
  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) ring_sync <= 2'b00;
    else ring_sync <= {ring_sync[0], 1'b1};
  assign core_rst_n = core_sync[1];
  assign node_rst_n = ring_sync[1];

  assign scan_out = 16'h0000;
  assign m_axis_tdata = 64'd0;
  assign m_axis_tuser = 19'd0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tlast = 1'b0;

  // registers
  logic [31:0] ctrl_run;
  logic [31:0] tikhonov;
  logic [31:0] pivot_floor;
  logic [4:0]  error_bits;
  logic [4:0]  irq_mask;
  logic [31:0] in_stalls;
  logic [31:0] out_stalls;
  logic [4:0]  error_set;

  // input: tag checks and the order of loaded lines only
  int beat;
  logic discarding;
  logic [11:0] first_user;
  logic line_bad;
  logic previous_valid;
  logic [7:0] previous_line;
  logic [31:0] lines_skipped;
  logic [7:0] line;
  always_comb
    line = s_axis_tuser[10:3];
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s_axis_tready <= 1'b0;
      beat <= 0;
      discarding <= 1'b0;
      line_bad <= 1'b0;
      first_user <= '0;
      in_stalls <= 0;
      error_set <= '0;
      previous_valid <= 1'b0;
      previous_line <= '0;
      lines_skipped <= '0;
    end else begin
      error_set <= '0;
      if (s_axis_tvalid && !s_axis_tready)
        in_stalls <= in_stalls + 1;
      if (s_axis_tvalid && s_axis_tready && discarding) begin
        discarding <= !s_axis_tlast;
      end else if (s_axis_tvalid && s_axis_tready) begin
        if (beat == 0)
          first_user <= s_axis_tuser;
        if (s_axis_tlast || beat == 511) begin
          beat <= 0;
          discarding <= !s_axis_tlast;
          if (s_axis_tlast != (beat == 511) || line_bad || s_axis_tuser[2:0] != 3'(beat / 64)) begin
            error_set[0] <= 1'b1;
          end else if (line[0] && !s_axis_tuser[11]) begin
            error_set[1] <= 1'b1;
          end else begin
            previous_valid <= 1'b1;
            previous_line <= line;
            if (previous_valid && line > previous_line + 8'd2) begin
              error_set[1] <= 1'b1;
              lines_skipped <= lines_skipped + 32'((line - previous_line) / 2);
            end
          end
          line_bad <= 1'b0;
        end else begin
          beat <= beat + 1;
          if (s_axis_tuser[2:0] != 3'(beat / 64) || (beat != 0 && s_axis_tuser[11:3] != first_user[11:3]))
            line_bad <= 1'b1;
        end
      end
      // hold a new line while run is 0
      s_axis_tready <= ctrl_run[0] || !(beat == 0 && !(s_axis_tvalid && s_axis_tready));
    end
  end

  // core side of the ring handshake
  logic [2:0]  req_sync;
  logic        ack;
  logic        core_ready;
  int          ready_count;
  logic [31:0] held_rdata;
  logic [7:0]  held_status;
  logic        node_req;
  logic [7:0]  node_cmd;
  logic [31:0] node_wdata;

  always_ff @(posedge clk or negedge core_rst_n)
    if (!core_rst_n) req_sync <= 3'b000;
    else req_sync <= {req_sync[1:0], node_req};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
      core_ready <= 1'b0;
      ready_count <= 0;
      ctrl_run <= 32'h1;
      tikhonov <= 32'h3A83126F;
      pivot_floor <= 32'h3F800000;
      error_bits <= '0;
      irq_mask <= '0;
      irq <= 1'b0;
      held_rdata <= '0;
      held_status <= '0;
    end else begin
      error_bits <= error_bits | error_set;
      irq <= |(error_bits & ~irq_mask);
      if (ready_count < 32)
        ready_count <= ready_count + 1;
      else if (!req_sync[1] || fault == 4)
        core_ready <= 1'b1;
      if (core_ready && req_sync[1] && !ack) begin
        ack <= 1'b1;
        held_status <= 8'd0;
        held_rdata <= 32'd0;
        if (node_cmd[7]) begin
          case (node_cmd[6:0])
            7'h00, 7'h04, 7'h07, 7'h08, 7'h09, 7'h0A, 7'h0B: ;
            7'h01: ctrl_run <= {31'd0, node_wdata[0]};
            7'h02: tikhonov <= (fault == 1) ? node_wdata ^ 32'h1 : node_wdata;
            7'h03: pivot_floor <= node_wdata;
            7'h05: error_bits <= (error_bits & ~node_wdata[4:0]) | error_set;
            7'h06: irq_mask <= node_wdata[4:0];
            default: held_status <= 8'd2;
          endcase
        end else begin
          case (node_cmd[6:0])
            7'h00: held_rdata <= {24'h4B5345, 8'(LANES)};
            7'h01: held_rdata <= ctrl_run;
            7'h02: held_rdata <= tikhonov;
            7'h03: held_rdata <= pivot_floor;
            7'h04: held_rdata <= 32'h80;
            7'h05: held_rdata <= {27'd0, error_bits};
            7'h06: held_rdata <= {27'd0, irq_mask};
            7'h08: held_rdata <= lines_skipped;
            7'h07, 7'h09, 7'h0B: held_rdata <= 32'd0;
            7'h0A: held_rdata <= in_stalls;
            default: held_status <= 8'd2;
          endcase
        end
      end else if (!req_sync[1]) begin
        ack <= 1'b0;
      end
    end
  end

  // ring node: answers go into one of four slots, carried with the bytes
  localparam int LATENCY = 12;
  logic [7:0] pipe_data [LATENCY];
  logic       pipe_frame [LATENCY];
  logic [2:0] pipe_position [LATENCY];
  logic       pipe_execute [LATENCY];
  logic [1:0] pipe_slot [LATENCY];
  logic       pipe_write [LATENCY];
  logic [2:0] position;
  logic       execute;
  logic       write;
  logic [1:0] slot;
  logic [1:0] request_slot;
  logic [1:0] answer_slot;
  logic       pending;
  logic       done [4];
  logic [31:0] result_data [4];
  logic [7:0]  result_status [4];
  logic [1:0]  ack_sync;
  logic [1:0]  ready_sync;
  logic [2:0]  in_position;
  logic        in_execute;
  logic        in_write;
  logic [1:0]  in_slot;

  always_comb begin
    in_position = position;
    in_execute = execute;
    in_write = write;
    in_slot = slot;
    if (ring_in_frame) begin
      in_position = 3'd0;
      in_execute = ring_in_data == 8'd0;
      in_slot = slot + 2'd1;
      in_write = 1'b0;
    end else if (position != 3'd7) begin
      in_position = position + 3'd1;
      if (in_position == 3'd1)
        in_write = ring_in_data[7];
    end
  end

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      ack_sync <= 2'b00;
      ready_sync <= 2'b00;
    end else begin
      ack_sync <= {ack_sync[0], ack};
      ready_sync <= {ready_sync[0], core_ready};
    end
  end

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        pipe_data[i] <= 8'd0;
        pipe_frame[i] <= 1'b0;
        pipe_position[i] <= 3'd7;
        pipe_execute[i] <= 1'b0;
        pipe_slot[i] <= 2'd0;
        pipe_write[i] <= 1'b0;
      end
      position <= 3'd7;
      execute <= 1'b0;
      write <= 1'b0;
      slot <= 2'd0;
      request_slot <= 2'd0;
      answer_slot <= 2'd0;
      node_req <= 1'b0;
      pending <= 1'b0;
      for (int i = 0; i < 4; i++)
        done[i] <= 1'b0;
    end else begin
      position <= in_position;
      execute <= in_execute;
      write <= in_write;
      slot <= in_slot;
      pipe_data[0] <= (ring_in_frame && fault != 2) ? ring_in_data - 8'd1 : ring_in_data;
      pipe_frame[0] <= ring_in_frame;
      pipe_position[0] <= in_position;
      pipe_execute[0] <= in_execute;
      pipe_slot[0] <= in_slot;
      pipe_write[0] <= in_write;
      // a frame cut short by a new strobe passes on unexecuted
      for (int i = 1; i < LATENCY; i++) begin
        pipe_data[i] <= pipe_data[i - 1];
        pipe_frame[i] <= pipe_frame[i - 1];
        pipe_position[i] <= pipe_position[i - 1];
        pipe_execute[i] <= pipe_execute[i - 1] && !(ring_in_frame && position < 3'd6 && pipe_slot[i - 1] == slot && fault != 5);
        pipe_slot[i] <= pipe_slot[i - 1];
        pipe_write[i] <= pipe_write[i - 1];
      end

      if (in_execute && in_position == 3'd0)
        done[in_slot] <= 1'b0;
      if (in_execute && in_position == 3'd1) begin
        node_cmd <= ring_in_data;
        request_slot <= in_slot;
        pending <= !ring_in_data[7];
      end
      if (in_execute && in_position >= 3'd2 && in_position <= 3'd5)
        node_wdata[8 * (in_position - 2) +: 8] <= ring_in_data;
      if (in_execute && in_position == 3'd5 && in_write)
        pending <= 1'b1;
      if (ring_in_frame)
        pending <= 1'b0;

      // four-phase handshake
      if (pending && !node_req && !ack_sync[1]) begin
        pending <= 1'b0;
        if (ready_sync[1]) begin
          node_req <= 1'b1;
          answer_slot <= request_slot;
        end else begin
          done[request_slot] <= 1'b1;
          result_status[request_slot] <= 8'd1;
          result_data[request_slot] <= 32'd0;
        end
      end
      if (node_req && ack_sync[1]) begin
        node_req <= 1'b0;
        done[answer_slot] <= 1'b1;
        result_status[answer_slot] <= held_status;
        result_data[answer_slot] <= held_rdata;
      end else if (node_req && !ready_sync[1] && fault != 3 && fault != 4) begin
        node_req <= 1'b0;
        done[answer_slot] <= 1'b1;
        result_status[answer_slot] <= 8'd1;
        result_data[answer_slot] <= 32'd0;
      end
    end
  end

  // Output with the executed frame's answer. A read answers only if its
  // answer was there when its first data byte left.
  logic [1:0] out_slot;
  logic [2:0] out_position;
  logic       answered [4];
  logic       out_answered;

  always_ff @(posedge ring_clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      for (int i = 0; i < 4; i++)
        answered[i] <= 1'b0;
    end else if (pipe_execute[LATENCY - 1] && out_position == 3'd2) begin
      answered[out_slot] <= done[out_slot];
    end
  end

  always_comb begin
    out_slot = pipe_slot[LATENCY - 1];
    out_position = pipe_position[LATENCY - 1];
    out_answered = done[out_slot];
    if (out_position != 3'd2 && !pipe_write[LATENCY - 1] && fault != 6)
      out_answered = answered[out_slot] && done[out_slot];
    ring_out_frame = pipe_frame[LATENCY - 1];
    ring_out_data = pipe_data[LATENCY - 1];
    if (pipe_execute[LATENCY - 1]) begin
      if (out_position >= 3'd2 && out_position <= 3'd5 && !pipe_write[LATENCY - 1])
        ring_out_data = (out_answered && result_status[out_slot] == 8'd0) ? result_data[out_slot][8 * (out_position - 2) +: 8] : 8'd0;
      if (out_position == 3'd6)
        ring_out_data = out_answered ? result_status[out_slot] : 8'd3;
    end
  end
endmodule
