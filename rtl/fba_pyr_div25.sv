// Rounded division of a 25-sample box sum by 25, two pipeline steps
module fba_pyr_div25 (
  input  logic        clk,
  input  logic        en,
  input  logic [14:0] total,
  output logic [9:0]  quotient
);

  // 41943 / 2^20 is within 0.001 of 1/25 over 0..25,575, so the rounded product is exact.
  // The multiplier is taken as 41 x 1023, so the first step holds one 3-input sum (0x29 has
  // three set bits) and the second forms scaled x 1024 - scaled.
  logic [20:0] scaled;
  logic [30:0] product;

  always_ff @(posedge clk) begin
    if (en) begin
      scaled <= total * 6'd41;
    end
  end

  assign product = {scaled, 10'd0} - {10'd0, scaled} + 31'h0008_0000;

  always_ff @(posedge clk) begin
    if (en) begin
      quotient <= product[29:20];
    end
  end

endmodule
