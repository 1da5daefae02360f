// Single-port SRAM of WORDS x WIDTH built from sky130 32 x 512 macros.
// The macro registers its inputs at the rising edge but drives dout0 only after the falling
// edge, and its output is undefined for the rest of every cycle. We take the word at the next
// rising edge into a holding register and show it from then on, so rdata behaves like the IHP
// macro: a read is valid after its edge, and rdata holds through idle cycles and writes.

module kse_sram_sky130 #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     cs,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata
);

  localparam int BANKS = WORDS / 512;
  localparam int SLICES = WIDTH / 32;
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANK_BITS-1:0] bank;
  logic [WIDTH-1:0]     bank_dout [BANKS];
  logic                 read_pending;
  logic [BANK_BITS-1:0] read_bank;
  logic [WIDTH-1:0]     selected;
  logic [WIDTH-1:0]     held;

  assign bank = BANK_BITS'(addr >> 9);

  // Macro array
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic select_n;

    assign select_n = !(cs && (bank == BANK_BITS'(b)));

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      // Port 1 is unused and held deselected
      sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (!we),
        .wmask0 (4'b1111),
        .addr0  (addr[8:0]),
        .din0   (wdata[32*s +: 32]),
        .dout0  (bank_dout[b][32*s +: 32]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
      );
    end
  end

  // Output hold
  always_ff @(posedge clk) begin
    read_pending <= cs && !we;
    if (cs && !we) begin
      read_bank <= bank;
    end
    if (read_pending) begin
      held <= selected;
    end
  end

  if (BANKS > 1) begin : g_select
    assign selected = bank_dout[read_bank];
  end else begin : g_single
    assign selected = bank_dout[0];
  end

  assign rdata = read_pending ? selected : held;

endmodule
