// Clock gate for one pipeline group
module fba_cg (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Held open in reset so that the group behind it is reset too
  logic enable;
  assign enable = en | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
