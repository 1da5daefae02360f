// Single-port 512 x 32 SRAM on sky130

module kse_sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  kse_sram_sky130 #(
    .WORDS (512),
    .WIDTH (32)
  ) u_array (
    .clk   (clk),
    .cs    (cs),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

endmodule
