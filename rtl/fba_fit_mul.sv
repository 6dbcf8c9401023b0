// Radix-2 shift-and-add multiplier for the fitter, one bit of the 65-bit operand a cycle
module fba_fit_mul (
  input  logic                clk,
  input  logic                load_x,
  input  logic                load_y,
  input  logic                step,
  input  logic                last,
  input  logic signed [74:0]  operand,
  output logic signed [74:0]  product,
  output logic signed [64:0]  multiplier
);

  // parallel-prefix add
  function automatic logic [39:0] add_prefix(input logic [38:0] a, input logic [38:0] b, input logic carry_in);
    logic [38:0] generate_bits;
    logic [38:0] propagate_bits;
    logic [38:0] half_sum;
    half_sum = a ^ b;
    propagate_bits = half_sum;
    generate_bits = a & b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 39; distance = distance * 2)
      for (int i = 38; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    add_prefix = {generate_bits[38], half_sum ^ {generate_bits[37:0], carry_in}};
  endfunction

  logic signed [36:0] multiplicand;
  logic signed [37:0] high;
  logic        [64:0] low;
  logic        [38:0] addend;
  logic        [38:0] augend;
  logic        [38:0] partial;

  // The multiplier bit of weight 2^64 is the sign, so its step subtracts
  assign augend = 39'(high);
  assign addend = (low[0] ? 39'(multiplicand) : '0) ^ {39{last}};

  assign partial = 39'(add_prefix(augend, addend, last));

  always_ff @(posedge clk) begin
    if (load_x)
      multiplicand <= operand[36:0];
    if (load_y) begin
      high <= '0;
      low  <= operand[64:0];
    end else if (step) begin
      high <= partial[38:1];
      low  <= {partial[0], low[64:1]};
    end
  end

  assign product = {high[9:0], low};
  assign multiplier = low;

endmodule
