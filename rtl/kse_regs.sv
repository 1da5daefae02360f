// Register file of the core domain

module kse_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [6:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic [7:0]  acc_status,

  input  logic [7:0]  status,
  input  logic [4:0]  err_set,
  input  logic        lines_done_inc,
  input  logic [7:0]  lines_skipped_add,
  input  logic        out_stall,
  input  logic        in_stall,
  input  logic        solves_done_inc,
  input  logic        solves_abort_inc,

  output logic        run,
  output logic        clear,
  output logic [31:0] tikhonov,
  output logic [31:0] pivot_floor,
  output logic        irq
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_TIKHONOV    = 7'h02;
  localparam logic [6:0] ADDR_PIVOT_FLOOR = 7'h03;
  localparam logic [6:0] ADDR_STATUS      = 7'h04;
  localparam logic [6:0] ADDR_ERROR       = 7'h05;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h06;
  localparam logic [6:0] ADDR_LINES_DONE  = 7'h07;
  localparam logic [6:0] ADDR_SKIPPED     = 7'h08;
  localparam logic [6:0] ADDR_OUT_STALLS  = 7'h09;
  localparam logic [6:0] ADDR_IN_STALLS   = 7'h0A;
  localparam logic [6:0] ADDR_SOLVES      = 7'h0B;

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h02;

  logic [4:0]  error;
  logic [4:0]  irq_mask;
  logic [31:0] lines_done;
  logic [31:0] lines_skipped;
  logic [31:0] out_stalls;
  logic [31:0] in_stalls;
  logic [15:0] solves_done;
  logic [15:0] solves_aborted;

  logic        write_now;
  logic [31:0] read_value;
  logic        mapped;
  logic [4:0]  error_cleared;

  assign write_now = acc_valid && acc_write;

  // Read mux
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (acc_addr)
      ADDR_ID:          read_value = {24'h4B5345, 8'(LANES)};
      ADDR_CTRL:        read_value = {31'd0, run};
      ADDR_TIKHONOV:    read_value = tikhonov;
      ADDR_PIVOT_FLOOR: read_value = pivot_floor;
      ADDR_STATUS:      read_value = {24'd0, status};
      ADDR_ERROR:       read_value = {27'd0, error};
      ADDR_IRQ_MASK:    read_value = {27'd0, irq_mask};
      ADDR_LINES_DONE:  read_value = lines_done;
      ADDR_SKIPPED:     read_value = lines_skipped;
      ADDR_OUT_STALLS:  read_value = out_stalls;
      ADDR_IN_STALLS:   read_value = in_stalls;
      ADDR_SOLVES:      read_value = {solves_aborted, solves_done};
      default:          mapped = 1'b0;
    endcase
  end

  // Access answer, taken before any count of this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= '0;
      acc_status <= STATUS_DONE;
    end else if (acc_valid) begin
      acc_rdata <= (acc_write || !mapped) ? 32'd0 : read_value;
      acc_status <= mapped ? STATUS_DONE : STATUS_NO_REGISTER;
    end
  end

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b1;
      clear <= 1'b0;
      tikhonov <= 32'h3A83126F;
      pivot_floor <= 32'h3F800000;
      irq_mask <= '0;
    end else begin
      clear <= write_now && (acc_addr == ADDR_CTRL) && acc_wdata[1];
      if (write_now && (acc_addr == ADDR_CTRL)) begin
        run <= acc_wdata[0];
      end
      if (write_now && (acc_addr == ADDR_TIKHONOV)) begin
        tikhonov <= acc_wdata;
      end
      if (write_now && (acc_addr == ADDR_PIVOT_FLOOR)) begin
        pivot_floor <= acc_wdata;
      end
      if (write_now && (acc_addr == ADDR_IRQ_MASK)) begin
        irq_mask <= acc_wdata[4:0];
      end
    end
  end

  // Sticky errors: a bit set in the cycle of a clearing write stays set
  assign error_cleared = (write_now && (acc_addr == ADDR_ERROR)) ? (error & ~acc_wdata[4:0]) : error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      irq <= 1'b0;
    end else begin
      error <= error_cleared | err_set;
      irq <= |(error & ~irq_mask);
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= '0;
      lines_skipped <= '0;
      out_stalls <= '0;
      in_stalls <= '0;
      solves_done <= '0;
      solves_aborted <= '0;
    end else begin
      if (lines_done_inc) begin
        lines_done <= lines_done + 32'd1;
      end
      if (lines_skipped_add != 8'd0) begin
        lines_skipped <= lines_skipped + 32'(lines_skipped_add);
      end
      if (out_stall) begin
        out_stalls <= out_stalls + 32'd1;
      end
      if (in_stall) begin
        in_stalls <= in_stalls + 32'd1;
      end
      if (solves_done_inc) begin
        solves_done <= solves_done + 16'd1;
      end
      if (solves_abort_inc) begin
        solves_aborted <= solves_aborted + 16'd1;
      end
    end
  end

endmodule
