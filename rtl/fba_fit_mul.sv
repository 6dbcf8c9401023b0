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

  logic signed [36:0] multiplicand;
  logic signed [37:0] high;
  logic        [64:0] low;
  logic signed [38:0] addend;
  logic signed [38:0] partial;

  // The multiplier bit of weight 2^64 is the sign, so its step subtracts
  always_comb begin
    addend = low[0] ? 39'(multiplicand) : '0;
    if (last)
      partial = 39'(high) - addend;
    else
      partial = 39'(high) + addend;
  end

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
