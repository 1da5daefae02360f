// Normal-equation store: both owners, a read and a write of different banks in one cycle
`timescale 1ns/1ps

module store_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic owner_solver = 1'b0;

  logic        cal_rd_valid = 1'b0;
  logic [1:0]  cal_rd_bank = '0;
  logic [8:0]  cal_rd_row = '0;
  logic        cal_wr_valid = 1'b0;
  logic [1:0]  cal_wr_bank = '0;
  logic [8:0]  cal_wr_row = '0;
  logic [63:0] cal_wr_data = '0;
  logic        sol_rd_valid = 1'b0;
  logic [1:0]  sol_rd_bank = '0;
  logic [8:0]  sol_rd_row = '0;
  logic        sol_wr_valid = 1'b0;
  logic [1:0]  sol_wr_bank = '0;
  logic [8:0]  sol_wr_row = '0;
  logic [63:0] sol_wr_data = '0;
  logic [63:0] rd_data;

  always #5 clk = ~clk;

  kse_ne_store u_store (.*);

  logic [63:0] image [4][512];
  bit          known [4][512];
  logic [63:0] expected_data [$];
  int          expected_delay [$];
  int          errors = 0;
  int          reads = 0;

  // One cycle of traffic on the owner's port and noise on the other one
  task automatic cycle(input bit solver, input bit do_read, input bit do_write);
    logic [1:0] read_bank;
    logic [8:0] read_row;
    logic [1:0] write_bank;
    logic [8:0] write_row;
    logic [63:0] value;
    read_bank = 2'($urandom_range(0, 3));
    read_row = 9'($urandom_range(0, 15));
    write_bank = (read_bank + 2'($urandom_range(1, 3)));
    write_row = 9'($urandom_range(0, 15));
    value = {$urandom(), $urandom()};
    do_read = do_read && known[read_bank][read_row];
    @(negedge clk);
    #1;
    owner_solver = solver;
    cal_rd_valid = solver ? 1'($urandom_range(0, 1)) : do_read;
    cal_rd_bank = solver ? 2'($urandom()) : read_bank;
    cal_rd_row = solver ? 9'($urandom()) : read_row;
    cal_wr_valid = solver ? 1'($urandom_range(0, 1)) : do_write;
    cal_wr_bank = solver ? 2'($urandom()) : write_bank;
    cal_wr_row = solver ? 9'($urandom_range(0, 15)) : write_row;
    cal_wr_data = solver ? '1 : value;
    sol_rd_valid = solver ? do_read : 1'($urandom_range(0, 1));
    sol_rd_bank = solver ? read_bank : 2'($urandom());
    sol_rd_row = solver ? read_row : 9'($urandom());
    sol_wr_valid = solver ? do_write : 1'($urandom_range(0, 1));
    sol_wr_bank = solver ? write_bank : 2'($urandom());
    sol_wr_row = solver ? write_row : 9'($urandom_range(0, 15));
    sol_wr_data = solver ? value : '1;
    if (do_read) begin
      expected_data.push_back(image[read_bank][read_row]);
      expected_delay.push_back(2);
      reads++;
    end
    if (do_write) begin
      image[write_bank][write_row] = value;
      known[write_bank][write_row] = 1'b1;
    end
  endtask

  // Read data two cycles after the read
  always @(negedge clk) begin
    foreach (expected_delay[n]) begin
      expected_delay[n]--;
    end
    if ((expected_delay.size() != 0) && (expected_delay[0] == 0)) begin
      if (rd_data !== expected_data[0]) begin
        $display("FAIL store read at %0t: got %h expected %h", $time, rd_data, expected_data[0]);
        errors++;
      end
      void'(expected_delay.pop_front());
      void'(expected_data.pop_front());
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      cycle(1'b0, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
    end
    for (int n = 0; n < 3000; n++) begin
      cycle(1'b1, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
    end
    for (int n = 0; n < 3000; n++) begin
      cycle(n[6], 1'b1, 1'b1);
    end
    repeat (4) @(negedge clk);
    if (reads < 3000) begin
      $display("FAIL only %0d reads", reads);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS store_tb");
    end else begin
      $display("FAIL store_tb: %0d errors", errors);
      $error("store_tb failed");
    end
    $finish;
  end

endmodule
