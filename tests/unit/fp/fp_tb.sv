// Unit testbench of the FP32 adder (four and three stages), multiplier and
// integer conversion: one vector a cycle from a file, each result compared
// after the unit's latency.
module fp_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [31:0] a;
  logic [31:0] b;
  logic [39:0] value;
  logic [31:0] sum;
  logic [31:0] sum_short;
  logic [31:0] product;
  logic [31:0] converted;

  kse_fp_add u_add (.clk(clk), .a(a), .b(b), .sum(sum));
  kse_fp_add #(.STAGES(3)) u_add_short (.clk(clk), .a(a), .b(b), .sum(sum_short));
  kse_fp_mul u_mul (.clk(clk), .a(a), .b(b), .product(product));
  kse_fp_from_int #(.WIDTH(40)) u_from_int (.clk(clk), .value(value), .result(converted));

  localparam int DEPTH = 8;

  string op;
  string path;
  int file;
  int count;
  int errors;
  int latency;
  int fields;
  logic running;
  logic [31:0] expected [DEPTH];
  logic [DEPTH-1:0] pending;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [39:0] operand_value;
  logic [31:0] want;
  logic [31:0] got;

  initial begin
    if (!$value$plusargs("op=%s", op)) begin
      op = "add";
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    latency = op == "add" ? 4 : op == "mul" ? 2 : 2;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    errors = 0;
    pending = '0;
    a = '0;
    b = '0;
    value = '0;
    running = 1'b1;
    while (running) begin
      @(negedge clk);
      got = op == "add" ? sum : op == "mul" ? product : converted;
      if (pending[latency - 1]) begin
        if (got !== expected[latency - 1]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %s: got %08x want %08x", op, got, expected[latency - 1]);
          end
        end
      end
      if (op == "add" && pending[2] && sum_short !== expected[2]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH add in three stages: got %08x want %08x", sum_short, expected[2]);
        end
      end
      for (int stage = DEPTH - 1; stage > 0; stage--) begin
        expected[stage] = expected[stage - 1];
      end
      pending = pending << 1;
      if (op == "i2f") begin
        fields = $fscanf(file, "%h %h", operand_value, want);
        if (fields == 2) begin
          value = operand_value;
          expected[0] = want;
          pending[0] = 1'b1;
          count++;
        end
      end else begin
        fields = $fscanf(file, "%h %h %h", operand_a, operand_b, want);
        if (fields == 3) begin
          a = operand_a;
          b = operand_b;
          expected[0] = want;
          pending[0] = 1'b1;
          count++;
        end
      end
      running = pending != '0;
    end
    $display("%s: %0d vectors, %0d mismatches", op, count, errors);
    if (errors != 0 || count == 0) begin
      $display("FP TEST FAIL");
      $fatal(1, "fp %s failed", op);
    end
    $display("FP TEST PASS");
    $finish;
  end

endmodule
