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

  logic [63:0] remainder;
  logic [24:0] shifter;
  logic [63:0] trial;
  logic [64:0] difference;
  logic        fits;

  // The check cycle compares without shifting, so overflow means a quotient of 2^25 or more
  assign trial = check ? remainder : {remainder[62:0], shifter[24]};
  assign difference = {1'b0, trial} - {1'b0, divisor};
  assign fits = ~difference[64];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= remainder_init;
      shifter   <= dividend_low;
    end else if (check) begin
      overflow <= fits;
    end else if (step) begin
      remainder <= fits ? difference[63:0] : trial;
      shifter   <= {shifter[23:0], fits};
    end
  end

  assign quotient = shifter;

endmodule
