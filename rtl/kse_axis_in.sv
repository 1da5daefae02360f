// Input stream port.
// Between lines s_axis_tready is low and the waiting first beat's tags are shown to the
// sequencer; its grant of a slot opens the line. Accepted beats pass through a two-entry
// buffer (main and skid), so tready can come from a register; the main entry is checked
// against the line's tags and beat count, and two beats make one window write.

module kse_axis_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  input  logic [127:0] s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         line_req,
  output logic [7:0]   line_num,
  output logic         line_cal,
  input  logic         line_grant,
  input  logic [1:0]   line_slot,
  output logic         line_end,
  output logic         line_ok,

  output logic         wr_valid,
  output logic [9:0]   wr_addr,
  output logic [255:0] wr_data,
  input  logic         wr_ready,

  output logic         in_stall,
  output logic         err_tag
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    LINE,
    DISCARD,
    DRAIN
  } state_t;

  state_t state;

  // Waiting first beat
  logic        peek_valid;
  logic [11:3] peek_user;

  // Line
  logic [1:0]  slot;
  logic [8:0]  port_count;
  logic        port_last;
  logic        accept;

  // Beat buffer
  logic         main_valid;
  logic [127:0] main_data;
  logic [11:0]  main_user;
  logic         main_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [11:0]  skid_user;
  logic         skid_last;
  logic         skid_valid_next;
  logic         push;
  logic         pop;

  // Checks and packing
  logic [8:0]   beat;
  logic [127:0] low_data;
  logic         beat_bad;
  logic         beat_final;
  logic         line_bad;
  logic         pop_done;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign port_last = s_axis_tlast || (port_count == 9'd511);
  assign push = accept && (state == LINE);

  // Tags of a beat that waits while tready is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
      peek_user <= '0;
      in_stall <= 1'b0;
    end else begin
      peek_valid <= s_axis_tvalid && !s_axis_tready;
      peek_user <= s_axis_tuser[11:3];
      in_stall <= s_axis_tvalid && !s_axis_tready;
    end
  end

  // Main entry: an even beat moves on at once, an odd one with its window write
  assign wr_valid = main_valid && beat[0];
  assign pop = main_valid && (!beat[0] || wr_ready);
  assign wr_addr = {slot, beat[8:6], beat[5:1]};
  assign wr_data = {main_data, low_data};

  assign skid_valid_next = skid_valid ? !pop : (push && main_valid && !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_valid && pop) begin
        main_valid <= 1'b1;
      end else if (push && (!main_valid || pop)) begin
        main_valid <= 1'b1;
      end else if (pop) begin
        main_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && pop) begin
      main_data <= skid_data;
      main_user <= skid_user;
      main_last <= skid_last;
    end else if (push && (!main_valid || pop)) begin
      main_data <= s_axis_tdata;
      main_user <= s_axis_tuser;
      main_last <= s_axis_tlast;
    end
    if (push && main_valid && !pop) begin
      skid_data <= s_axis_tdata;
      skid_user <= s_axis_tuser;
      skid_last <= s_axis_tlast;
    end
    if (pop && !beat[0]) begin
      low_data <= main_data;
    end
  end

  // Tag checks: beat n has coil n / 64, the line's number and flag, and tlast only on beat 511
  assign beat_bad = (main_user[2:0] != beat[8:6]) || (main_user[10:3] != line_num) || (main_user[11] != line_cal) || (main_last != (beat == 9'd511));
  assign beat_final = main_last || (beat == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      line_bad <= 1'b0;
      pop_done <= 1'b0;
      line_end <= 1'b0;
      line_ok <= 1'b0;
      err_tag <= 1'b0;
    end else begin
      line_end <= 1'b0;
      err_tag <= 1'b0;
      if (line_grant) begin
        beat <= '0;
        line_bad <= 1'b0;
        pop_done <= 1'b0;
      end else if (pop) begin
        beat <= beat + 9'd1;
        line_bad <= line_bad || beat_bad;
        if (beat_final) begin
          pop_done <= 1'b1;
          line_end <= 1'b1;
          line_ok <= !(line_bad || beat_bad);
          err_tag <= line_bad || beat_bad;
        end
      end
    end
  end

  // Line framing at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axis_tready <= 1'b0;
      line_num <= '0;
      line_cal <= 1'b0;
      slot <= '0;
      port_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          s_axis_tready <= 1'b0;
          if (peek_valid && run) begin
            line_num <= peek_user[10:3];
            line_cal <= peek_user[11];
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (line_grant) begin
            slot <= line_slot;
            port_count <= '0;
            s_axis_tready <= 1'b1;
            state <= LINE;
          end
        end
        LINE: begin
          if (accept) begin
            port_count <= port_count + 9'd1;
          end
          if (accept && port_last) begin
            s_axis_tready <= !s_axis_tlast;
            state <= s_axis_tlast ? DRAIN : DISCARD;
          end else begin
            s_axis_tready <= !skid_valid_next;
          end
        end
        DISCARD: begin
          if (accept && s_axis_tlast) begin
            s_axis_tready <= 1'b0;
            state <= DRAIN;
          end
        end
        default: begin
          s_axis_tready <= 1'b0;
          if (pop_done && !main_valid && !skid_valid && !line_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign line_req = (state == REQUEST);

  // Rules of the port
  assert property (@(posedge clk) disable iff (!rst_n) !(push && skid_valid))
    else $error("beat accepted with the skid entry full");
  assert property (@(posedge clk) disable iff (!rst_n) !(line_grant && (state != REQUEST)))
    else $error("slot granted with no line waiting");

endmodule
