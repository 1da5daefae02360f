// Single-port 1024 x 64 SRAM on sky130

module kse_sram_1024x64 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  kse_sram_sky130 #(
    .WORDS (1024),
    .WIDTH (64)
  ) u_array (
    .clk   (clk),
    .cs    (cs),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
