// Pair-end rounding of one accumulator part: sat16(floor(value / 2^shift) + value[shift - 1])

module kse_lane_round (
  input  logic [47:0] value,
  input  logic [5:0]  shift,
  output logic [15:0] result
);

  // The appended zero puts value[shift - 1] in bit 0 after the shift, and 0 for shift = 0
  logic signed [48:0] extended;
  logic signed [48:0] shifted;
  logic               fits;
  logic [16:0]        sum;

  assign extended = {value, 1'b0};
  assign shifted = extended >>> shift;
  assign fits = (&shifted[48:16]) || !(|shifted[48:16]);
  assign sum = {shifted[16], shifted[16:1]} + 17'(shifted[0]);

  always_comb begin
    if (!fits) begin
      result = shifted[48] ? 16'h8000 : 16'h7FFF;
    end else if (sum[16] != sum[15]) begin
      result = 16'h7FFF;
    end else begin
      result = sum[15:0];
    end
  end

endmodule
