// Core side of the ring handshake.
// A rising synchronized request starts one register access; its answer is held and ack rises
// the cycle after. After a core reset, core_ready stays low for 32 cycles, which is longer than
// the node needs to see it fall, and then until the request is seen low.

module kse_ring_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [7:0]  cmd,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        core_ready,
  output logic [31:0] rdata,
  output logic [7:0]  rstatus,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [6:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic [7:0]  acc_status
);

  typedef enum logic [1:0] {
    IDLE,
    ANSWER,
    RELEASE
  } state_t;

  state_t     state;
  logic       req_sync;
  logic [5:0] settle_count;
  logic       settled;

  kse_sync2 #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Ring-domain holding registers are stable while the request is high
  assign acc_valid = (state == IDLE) && core_ready && req_sync;
  assign acc_write = cmd[7];
  assign acc_addr = cmd[6:0];
  assign acc_wdata = wdata;

  assign settled = settle_count[5];

  // Ready after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 6'd1;
      end
      if (settled && !req_sync) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (acc_valid) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          ack <= 1'b1;
          state <= RELEASE;
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Answer held for the ring domain
  always_ff @(posedge clk) begin
    if (state == ANSWER) begin
      rdata <= acc_rdata;
      rstatus <= acc_status;
    end
  end

endmodule
