// Kit wrappers for the proofs: an always-open clock gate, and memories and synchronizers to be cut out

module kse_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule

module kse_sram_1024x64 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule

module kse_sram_512x64 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
endmodule

module kse_sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);
endmodule

module kse_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
endmodule
