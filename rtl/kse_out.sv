// Output stream: empties the two result chains into 64-bit beats.
// Chain 0 (even target) and then chain 1 of each pair are shifted out one
// sample a cycle from lane 0, two samples of a coil make a beat, and samples
// past point 255 are left in the chain. Beats wait in a two-entry buffer whose
// head drives the port, so m_axis_tready only selects the next head.

module kse_out #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // chain loads from stage 8
  input  logic        out_load,
  input  logic        out_chain,
  input  logic [7:0]  out_line,
  input  logic [2:0]  out_coil,
  input  logic [7:0]  out_point,
  input  logic        out_last,

  // result chains
  input  logic [31:0] chain_head0,
  input  logic [31:0] chain_head1,
  output logic [1:0]  chain_shift,
  output logic [1:0]  chain_empty,
  output logic [1:0]  chain_empty_next,

  // stream
  output logic [63:0] m_axis_tdata,
  output logic [18:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        out_stall
);

  localparam int COUNT_BITS = $clog2(LANES + 1);

  logic gclk;
  logic active;

  kse_clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // Chain state
  logic                  pending [1:0];
  logic [COUNT_BITS-1:0] remaining [1:0];
  logic [7:0]            point [1:0];
  logic [7:0]            line [1:0];
  logic [2:0]            coil [1:0];
  logic                  last [1:0];
  logic                  current;

  // Beat assembly
  logic        have_low;
  logic [31:0] low;
  logic [7:0]  low_point;
  logic [31:0] chain_head;
  logic        take;
  logic        push;
  logic [1:0]  buffered;

  assign chain_head = current ? chain_head1 : chain_head0;
  assign take = pending[current] && (!have_low || buffered != 2'd2);
  assign push = take && have_low;

  assign chain_shift[0] = take && !current;
  assign chain_shift[1] = take && current;
  assign chain_empty[0] = !pending[0];
  assign chain_empty[1] = !pending[1];

  // Chains empty in the next cycle, for the scheduler's stall register
  logic pending_next [1:0];

  always_comb begin
    pending_next = pending;
    if (out_load) begin
      pending_next[out_chain] = 1'b1;
    end
    if (take && remaining[current] == COUNT_BITS'(1)) begin
      pending_next[current] = 1'b0;
    end
  end

  assign chain_empty_next[0] = !pending_next[0];
  assign chain_empty_next[1] = !pending_next[1];

  // Points of a group past 255 stay in the chain
  logic [COUNT_BITS-1:0] load_count;

  if (256 % LANES != 0) begin : g_partial
    logic [8:0] points_left;

    assign points_left = 9'd256 - 9'(out_point);
    assign load_count = (points_left < 9'(LANES)) ? COUNT_BITS'(points_left) : COUNT_BITS'(LANES);
  end else begin : g_whole
    assign load_count = COUNT_BITS'(LANES);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending[0] <= 1'b0;
      pending[1] <= 1'b0;
      current <= 1'b0;
      have_low <= 1'b0;
    end else begin
      if (out_load) begin
        pending[out_chain] <= 1'b1;
      end
      if (take) begin
        have_low <= !have_low;
        if (remaining[current] == COUNT_BITS'(1)) begin
          pending[current] <= 1'b0;
          current <= !current;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (out_load) begin
      remaining[out_chain] <= load_count;
      point[out_chain] <= out_point;
      line[out_chain] <= out_line;
      coil[out_chain] <= out_coil;
      last[out_chain] <= out_last;
    end
    if (take) begin
      remaining[current] <= remaining[current] - COUNT_BITS'(1);
      point[current] <= point[current] + 8'd1;
    end
    if (take && !have_low) begin
      low <= chain_head;
      low_point <= point[current];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) out_load |-> !pending[out_chain])
    else $error("result chain loaded before it was empty");

  // Two-entry buffer, its head on the port
  logic [83:0] beat;
  logic [82:0] head;
  logic        head_last;
  logic [83:0] spare;
  logic        pop;
  logic        line_end;

  assign line_end = last[current] && remaining[current] == COUNT_BITS'(1);
  assign beat = {line_end, line[current], coil[current], low_point, chain_head, low};
  assign pop = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= 2'd0;
      m_axis_tvalid <= 1'b0;
      out_stall <= 1'b0;
    end else begin
      out_stall <= m_axis_tvalid && !m_axis_tready;
      case ({push, pop})
        2'b10: buffered <= buffered + 2'd1;
        2'b01: buffered <= buffered - 2'd1;
        default: buffered <= buffered;
      endcase
      m_axis_tvalid <= (buffered + 2'(push) - 2'(pop)) != 2'd0;
    end
  end

  // tlast is a control output and is reset; data and tags need none
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_last <= 1'b0;
    end else if (pop && buffered == 2'd2) begin
      head_last <= spare[83];
    end else if (push && (buffered == 2'd0 || (buffered == 2'd1 && pop))) begin
      head_last <= beat[83];
    end
  end

  always_ff @(posedge gclk) begin
    if (pop && buffered == 2'd2) begin
      head <= spare[82:0];
    end else if (push && (buffered == 2'd0 || (buffered == 2'd1 && pop))) begin
      head <= beat[82:0];
    end
    if (push && buffered == 2'd1 && !pop) begin
      spare <= beat;
    end
  end

  assign m_axis_tdata = head[63:0];
  assign m_axis_tuser = head[82:64];
  assign m_axis_tlast = head_last;

  assign active = out_load || pending[0] || pending[1] || have_low || m_axis_tvalid;

endmodule
