// Read latency of one kit's SRAM wrappers against a memory model, the same for both kits

module kse_sram_latency_tb;
  localparam real PERIOD_NS = 8.928;
  localparam real SAMPLE_NS = 0.5;
  localparam int CYCLES = 6000;

  logic clk = 1'b0;
  int   errors = 0;
  int   checked = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // One wrapper under random traffic. rdata is sampled SAMPLE_NS before each rising edge and must
  // show the word of the last read before that edge, through idle cycles and writes. A word never
  // written is not checked.
  module sram_check #(
    parameter int WORDS = 512,
    parameter int WIDTH = 32,
    parameter int SEED = 1
  ) (
    input logic clk
  );
    localparam int ADDR_BITS = $clog2(WORDS);

    logic                 cs = 1'b0;
    logic                 we = 1'b0;
    logic [ADDR_BITS-1:0] addr = '0;
    logic [WIDTH-1:0]     wdata = '0;
    logic [WIDTH-1:0]     rdata;

    logic [WIDTH-1:0] memory [WORDS];
    logic             written [WORDS];
    logic [WIDTH-1:0] expected;
    logic             expected_known = 1'b0;
    int               reads = 0;
    int               random_state = SEED;
    logic [31:0]      draw;

    if (WORDS == 1024 && WIDTH == 64) begin : g_1024x64
      kse_sram_1024x64 u_sram (.clk, .cs, .we, .addr, .wdata, .rdata);
    end else if (WORDS == 512 && WIDTH == 64) begin : g_512x64
      kse_sram_512x64 u_sram (.clk, .cs, .we, .addr, .wdata, .rdata);
    end else begin : g_512x32
      kse_sram_512x32 u_sram (.clk, .cs, .we, .addr, .wdata, .rdata);
    end

    initial begin
      for (int word = 0; word < WORDS; word++) written[word] = 1'b0;
    end

    // Sample before the edge
    always @(posedge clk) begin
      #(PERIOD_NS - SAMPLE_NS);
      if (expected_known) begin
        checked++;
        if (rdata !== expected) begin
          errors++;
          if (errors <= 10)
            $error("%m: rdata %h at %0t ns, expected %h", rdata, $realtime, expected);
        end
      end
    end

    // Model and next request, just after the edge
    always @(posedge clk) begin
      if (cs && we) begin
        memory[addr] <= wdata;
        written[addr] <= 1'b1;
      end
      if (cs && !we) begin
        expected <= memory[addr];
        expected_known <= written[addr];
        reads++;
      end

      // A few words at each end of the array keep reads of written words frequent
      draw = $unsigned($random(random_state));
      cs <= draw[1:0] != 2'd0;
      we <= draw[3:2] == 2'd0;
      addr <= ADDR_BITS'(draw[6:4]) | (draw[7] ? ADDR_BITS'(WORDS - 8) : '0);
      for (int word = 0; word < WIDTH / 32; word++)
        wdata[32 * word +: 32] <= $random(random_state);
    end
  endmodule

  sram_check #(.WORDS(1024), .WIDTH(64), .SEED(11)) check_1024x64 (.clk);
  sram_check #(.WORDS(512), .WIDTH(64), .SEED(23)) check_512x64 (.clk);
  sram_check #(.WORDS(512), .WIDTH(32), .SEED(37)) check_512x32 (.clk);

  initial begin
    repeat (CYCLES) @(posedge clk);
    #(PERIOD_NS - SAMPLE_NS / 2.0);
    if (errors == 0 && check_1024x64.reads > 0 && check_512x64.reads > 0 && check_512x32.reads > 0) begin
      $display("PASS sram_latency: %0d words checked, %0d, %0d and %0d reads", checked,
               check_1024x64.reads, check_512x64.reads, check_512x32.reads);
    end else begin
      $error("FAIL sram_latency: %0d of %0d words wrong", errors, checked);
    end
    $finish;
  end
endmodule
