// Rounded division of a 25-sample box sum by 25, two pipeline steps
module fba_pyr_div25 (
  input  logic        clk,
  input  logic        en,
  input  logic [14:0] total,
  output logic [9:0]  quotient
);

  // 41943 / 2^20 is within 0.001 of 1/25 over 0..25,575, so the rounded product is exact.
  // The multiplier is taken as 0xA4 x 256 - 0x29, three set bits in each part, so that the first step
  // holds two 3-input sums.
  logic [22:0] product_high;
  logic [22:0] product_low;
  logic [30:0] product;

  always_ff @(posedge clk) begin
    if (en) begin
      product_high <= total * 8'hA4;
      product_low  <= total * 8'h29;
    end
  end

  assign product = {product_high, 8'd0} - {8'd0, product_low} + 31'h0008_0000;

  always_ff @(posedge clk) begin
    if (en) begin
      quotient <= product[29:20];
    end
  end

endmodule
