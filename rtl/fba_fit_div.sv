// Restoring divider for the fitter, one quotient bit a cycle, unsigned operands
module fba_fit_div (
  input  logic        clk,
  input  logic        load,
  input  logic        check,
  input  logic        step,
  input  logic [63:0] remainder_init,
  input  logic [24:0] dividend_low,
  input  logic [63:0] divisor,
  output logic        overflow,
  output logic [24:0] quotient
);

  // parallel-prefix add
  function automatic logic [64:0] add_prefix(input logic [63:0] a, input logic [63:0] b, input logic carry_in);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    logic [63:0] half_sum;
    half_sum = a ^ b;
    propagate_bits = half_sum;
    generate_bits = a & b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 64; distance = distance * 2)
      for (int i = 63; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    add_prefix = {generate_bits[63], half_sum ^ {generate_bits[62:0], carry_in}};
  endfunction

  logic [63:0] remainder;
  logic [24:0] shifter;
  logic [63:0] trial;
  logic [63:0] inverse;
  logic [63:0] divisor_q;
  logic [63:0] difference;
  logic        fits;

  // The load cycle leaves the dividend one place to the right, so the check cycle can compare it through the
  // shifting trial path. The check cycle then loads it again unshifted, and overflow means a quotient of 2^25
  // or more.
  assign trial = {remainder[62:0], shifter[24]};
  assign inverse = ~divisor_q;

  assign {fits, difference} = add_prefix(trial, inverse, 1'b1);

  always_ff @(posedge clk) begin
    if (load) begin
      divisor_q <= divisor;
      remainder <= {1'b0, remainder_init[63:1]};
      shifter   <= {remainder_init[0], dividend_low[24:1]};
    end else if (check) begin
      overflow  <= fits;
      remainder <= remainder_init;
      shifter   <= dividend_low;
    end else if (step) begin
      remainder <= fits ? difference : trial;
      shifter   <= {shifter[23:0], fits};
    end
  end

  assign quotient = shifter;

endmodule
