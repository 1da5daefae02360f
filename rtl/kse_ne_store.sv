// Normal-equation store: four 512 x 64 banks shared by the calibration and the solver

module kse_ne_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        owner_solver,

  input  logic        cal_rd_valid,
  input  logic [1:0]  cal_rd_bank,
  input  logic [8:0]  cal_rd_row,
  input  logic        cal_wr_valid,
  input  logic [1:0]  cal_wr_bank,
  input  logic [8:0]  cal_wr_row,
  input  logic [63:0] cal_wr_data,

  input  logic        sol_rd_valid,
  input  logic [1:0]  sol_rd_bank,
  input  logic [8:0]  sol_rd_row,
  input  logic        sol_wr_valid,
  input  logic [1:0]  sol_wr_bank,
  input  logic [8:0]  sol_wr_row,
  input  logic [63:0] sol_wr_data,

  output logic [63:0] rd_data
);

  logic        rd_valid;
  logic [1:0]  rd_bank;
  logic [8:0]  rd_row;
  logic        wr_valid;
  logic [1:0]  wr_bank;
  logic [8:0]  wr_row;
  logic [63:0] wr_data;

  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [1:0]  bank_first;
  logic [1:0]  bank_second;
  logic [63:0] macro_rdata [4];
  logic [63:0] captured [4];

  // Owner mux
  assign rd_valid = owner_solver ? sol_rd_valid : cal_rd_valid;
  assign rd_bank = owner_solver ? sol_rd_bank : cal_rd_bank;
  assign rd_row = owner_solver ? sol_rd_row : cal_rd_row;
  assign wr_valid = owner_solver ? sol_wr_valid : cal_wr_valid;
  assign wr_bank = owner_solver ? sol_wr_bank : cal_wr_bank;
  assign wr_row = owner_solver ? sol_wr_row : cal_wr_row;
  assign wr_data = owner_solver ? sol_wr_data : cal_wr_data;

  // Banks: ne_mem<b> holds bank b
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_read[bank] = rd_valid && (rd_bank == 2'(bank));
    assign bank_write[bank] = wr_valid && (wr_bank == 2'(bank));
  end

  kse_sram_512x64 ne_mem0 (
    .clk   (clk),
    .cs    (bank_read[0] || bank_write[0]),
    .we    (bank_write[0]),
    .addr  (bank_write[0] ? wr_row : rd_row),
    .wdata (wr_data),
    .rdata (macro_rdata[0])
  );

  kse_sram_512x64 ne_mem1 (
    .clk   (clk),
    .cs    (bank_read[1] || bank_write[1]),
    .we    (bank_write[1]),
    .addr  (bank_write[1] ? wr_row : rd_row),
    .wdata (wr_data),
    .rdata (macro_rdata[1])
  );

  kse_sram_512x64 ne_mem2 (
    .clk   (clk),
    .cs    (bank_read[2] || bank_write[2]),
    .we    (bank_write[2]),
    .addr  (bank_write[2] ? wr_row : rd_row),
    .wdata (wr_data),
    .rdata (macro_rdata[2])
  );

  kse_sram_512x64 ne_mem3 (
    .clk   (clk),
    .cs    (bank_read[3] || bank_write[3]),
    .we    (bank_write[3]),
    .addr  (bank_write[3] ? wr_row : rd_row),
    .wdata (wr_data),
    .rdata (macro_rdata[3])
  );

  // Bank of each read, two cycles deep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_first <= '0;
      bank_second <= '0;
    end else begin
      bank_first <= rd_bank;
      bank_second <= bank_first;
    end
  end

  // Capture registers with no enable in front of them, then the bank mux in the cycle after
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      captured[bank] <= macro_rdata[bank];
    end
  end

  assign rd_data = captured[bank_second];

  assert property (@(posedge clk) disable iff (!rst_n) !(rd_valid && wr_valid && (rd_bank == wr_bank)))
    else $error("store read and write in one bank in one cycle");

endmodule
