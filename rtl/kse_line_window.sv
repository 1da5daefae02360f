// Line window: four 1024 x 64 macros, one port each, shared by aligner reads and input writes.
// A write waits in a one-word queue while reads take the port. Once it has waited 16 cycles
// it is forced: rd_ready is low for that cycle. The queue takes a new word in the cycle it
// writes, so writes can follow each other at full rate.

module kse_line_window (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [9:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_ready,

  input  logic         rd_valid,
  input  logic [9:0]   rd_addr,
  output logic         rd_ready,
  output logic [255:0] rd_data
);

  logic         queue_valid;
  logic [9:0]   queue_addr;
  logic [255:0] queue_data;
  logic [4:0]   wait_count;
  logic         forced;
  logic         read_now;
  logic         write_now;
  logic [255:0] macro_rdata;
  logic [9:0]   macro_addr;

  assign forced = queue_valid && (wait_count == 5'd16);
  assign rd_ready = !forced;
  assign read_now = rd_valid && rd_ready;
  assign write_now = queue_valid && !read_now;
  assign wr_ready = !queue_valid || write_now;
  assign macro_addr = read_now ? rd_addr : queue_addr;

  // Write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      wait_count <= '0;
    end else begin
      if (wr_valid && wr_ready) begin
        queue_valid <= 1'b1;
        wait_count <= '0;
      end else if (write_now) begin
        queue_valid <= 1'b0;
        wait_count <= '0;
      end else if (queue_valid) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      queue_addr <= wr_addr;
      queue_data <= wr_data;
    end
  end

  // Macros: lw_mem<m> holds samples 2m and 2m + 1 of each word
  kse_sram_1024x64 lw_mem0 (
    .clk   (clk),
    .cs    (read_now || write_now),
    .we    (write_now),
    .addr  (macro_addr),
    .wdata (queue_data[63:0]),
    .rdata (macro_rdata[63:0])
  );

  kse_sram_1024x64 lw_mem1 (
    .clk   (clk),
    .cs    (read_now || write_now),
    .we    (write_now),
    .addr  (macro_addr),
    .wdata (queue_data[127:64]),
    .rdata (macro_rdata[127:64])
  );

  kse_sram_1024x64 lw_mem2 (
    .clk   (clk),
    .cs    (read_now || write_now),
    .we    (write_now),
    .addr  (macro_addr),
    .wdata (queue_data[191:128]),
    .rdata (macro_rdata[191:128])
  );

  kse_sram_1024x64 lw_mem3 (
    .clk   (clk),
    .cs    (read_now || write_now),
    .we    (write_now),
    .addr  (macro_addr),
    .wdata (queue_data[255:192]),
    .rdata (macro_rdata[255:192])
  );

  // Read data captured straight from the macros, with no enable in front of the register
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(forced && read_now))
    else $error("read taken in the cycle of a forced write");
  assert property (@(posedge clk) disable iff (!rst_n) wait_count <= 5'd16)
    else $error("window write waited more than 16 cycles");

endmodule
