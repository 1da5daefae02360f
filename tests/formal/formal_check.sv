// Assumptions and assertions of one miter, named by MITER

module formal_check (
  input logic clk
);

  logic        inputs_legal;
  logic        goal_holds;
  logic [31:0] lemmas;

  `MITER miter (
    .clk          (clk),
    .inputs_legal (inputs_legal),
    .goal         (goal_holds),
    .lemmas       (lemmas)
  );

  always_comb begin
    assume (inputs_legal);
    goal: assert (goal_holds);
  end

  for (genvar index = 0; index < 32; index++) begin : g_lemma
    always_comb begin
      holds: assert (lemmas[index]);
    end
  end

endmodule
