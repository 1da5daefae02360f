// Adder and its mutant side by side on the same operands

module fp_add_miter #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  output logic        inputs_legal,
  output logic        goal,
  output logic [31:0] lemmas
);

  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum_original;
  logic [31:0] sum_mutant;

  kse_fp_add #(.STAGES(STAGES)) original (.clk(clk), .a(a), .b(b), .sum(sum_original));
  kse_fp_add_mutant #(.STAGES(STAGES)) mutant (.clk(clk), .a(a), .b(b), .sum(sum_mutant));

  assign inputs_legal = 1'b1;
  assign goal = sum_original == sum_mutant;
  assign lemmas = '1;

endmodule
