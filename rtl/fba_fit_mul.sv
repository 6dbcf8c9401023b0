// Radix-2 shift-and-add multiplier for the fitter, one multiplier bit a cycle
module fba_fit_mul (
  input  logic                clk,
  input  logic                load_x,
  input  logic                load_y,
  input  logic                step,
  input  logic                last,
  input  logic signed [74:0]  operand,
  output logic signed [74:0]  product
);

  logic signed [64:0] multiplicand;
  logic signed [65:0] high;
  logic        [36:0] low;
  logic signed [66:0] addend;
  logic signed [66:0] partial;

  // The multiplier bit of weight 2^36 is the sign, so its step subtracts
  always_comb begin
    addend = low[0] ? 67'(multiplicand) : '0;
    if (last)
      partial = 67'(high) - addend;
    else
      partial = 67'(high) + addend;
  end

  always_ff @(posedge clk) begin
    if (load_x)
      multiplicand <= operand[64:0];
    if (load_y) begin
      high <= '0;
      low  <= operand[36:0];
    end else if (step) begin
      high <= partial[66:1];
      low  <= {partial[0], low[36:1]};
    end
  end

  assign product = {high[37:0], low};

endmodule
