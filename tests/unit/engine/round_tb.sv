// Pair-end rounding against the specification's formula, written here as
// sat16(floor((value + 2^(shift - 1)) / 2^shift)), for every shift and for
// values at random and around each rounding and saturation step.

`timescale 1ns / 1ps

module round_tb;

  localparam int WIDTH = 48;

  logic [WIDTH-1:0] value;
  logic [5:0]       shift;
  logic [15:0]      result;

  kse_lane_round #(.WIDTH(WIDTH)) u_round (
    .value  (value),
    .shift  (shift),
    .result (result)
  );

  function automatic logic [15:0] expected(input logic [WIDTH-1:0] word, input int places);
    longint exact;
    longint scaled;
    exact = longint'($signed(word));
    if (places == 0) begin
      scaled = exact;
    end else begin
      scaled = (exact + (64'sd1 <<< (places - 1))) >>> places;
    end
    if (scaled > 32767) begin
      return 16'h7FFF;
    end
    if (scaled < -32768) begin
      return 16'h8000;
    end
    return 16'(scaled);
  endfunction

  int checks = 0;
  int errors = 0;

  task automatic check(input longint exact, input int places);
    value = WIDTH'(exact);
    shift = 6'(places);
    #1;
    checks++;
    if (result !== expected(value, places)) begin
      if (errors < 10) begin
        $display("FAIL value %0d shift %0d: got %h expected %h", exact, places, result, expected(value, places));
      end
      errors++;
    end
  endtask

  initial begin
    longint limit;
    longint step;
    limit = 64'sd1 <<< (WIDTH - 1);
    for (int places = 0; places < 48; places++) begin
      step = 64'sd1 <<< places;
      // around the rounding steps next to zero and the saturation steps
      for (longint base = -32770; base <= 32770; base += 1) begin
        if (base > -32766 && base < 32766 && base != 0 && base != 1 && base != -1) begin
          continue;
        end
        for (longint offset = -2; offset <= 2; offset++) begin
          longint exact;
          exact = base * step + (step >>> 1) + offset;
          if (exact >= -limit && exact < limit) begin
            check(exact, places);
          end
        end
      end
      // at random over the whole accumulator
      for (int draw = 0; draw < 2000; draw++) begin
        check((longint'($urandom) <<< 32 | longint'($urandom)) % limit, places);
      end
    end
    check(limit - 1, 0);
    check(-limit, 0);
    check(limit - 1, 47);
    check(-limit, 47);
    if (errors != 0) begin
      $display("FAIL round_tb: %0d of %0d checks", errors, checks);
      $error("mismatch");
    end else begin
      $display("PASS round_tb: %0d checks", checks);
    end
    $finish;
  end

endmodule
