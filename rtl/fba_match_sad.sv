// SAD array: one block row against CANDIDATES window positions per cycle, row sums accumulated per candidate
module fba_match_sad #(
  parameter int CANDIDATES = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           valid,
  input  logic                           first,
  input  logic                           last,
  input  logic [(CANDIDATES+15)*10-1:0]  window,
  input  logic [159:0]                   block,
  output logic                           sums_valid,
  output logic [CANDIDATES-1:0][17:0]    sums
);

  localparam int C = CANDIDATES;

  // Absolute differences are formed as (a + ~b) xor ~carry, and the missing +carry of each is added as a carry
  // input further down the tree, so that no difference needs its own incrementer.
  logic [C-1:0][15:0][9:0] folded;
  logic [C-1:0][15:0]      carry;

  always_comb begin
    for (int k = 0; k < C; k++) begin
      for (int c = 0; c < 16; c++) begin
        logic [10:0] total;
        total = {1'b0, block[c*10 +: 10]} + {1'b0, ~window[(c+k)*10 +: 10]};
        carry[k][c] = total[10];
        folded[k][c] = total[9:0] ^ {10{~total[10]}};
      end
    end
  end

  // first tree level
  logic [C-1:0][7:0][10:0] level1;

  always_comb begin
    for (int k = 0; k < C; k++)
      for (int n = 0; n < 8; n++)
        level1[k][n] = {1'b0, folded[k][2*n]} + {1'b0, folded[k][2*n+1]} + {10'd0, carry[k][n]};
  end

  // stage 1
  logic                    valid1;
  logic                    first1;
  logic                    last1;
  logic [C-1:0][7:0][10:0] partial1;
  logic [C-1:0][7:0]       carry1;
  logic                    gclk1;

  fba_cg u_cg_stage1 (.clk(clk), .rst_n(rst_n), .en(valid), .test_en(scan_en), .gclk(gclk1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= valid;
  end

  always_ff @(posedge gclk1) begin
    first1 <= first;
    last1 <= last;
    partial1 <= level1;
    for (int k = 0; k < C; k++)
      carry1[k] <= carry[k][15:8];
  end

  // last three tree levels
  logic [C-1:0][3:0][11:0] level2;
  logic [C-1:0][1:0][12:0] level3;
  logic [C-1:0][13:0]      level4;

  always_comb begin
    for (int k = 0; k < C; k++) begin
      for (int n = 0; n < 4; n++)
        level2[k][n] = {1'b0, partial1[k][2*n]} + {1'b0, partial1[k][2*n+1]} + {11'd0, carry1[k][n]};
      for (int n = 0; n < 2; n++)
        level3[k][n] = {1'b0, level2[k][2*n]} + {1'b0, level2[k][2*n+1]} + {12'd0, carry1[k][4+n]};
      level4[k] = {1'b0, level3[k][0]} + {1'b0, level3[k][1]} + {13'd0, carry1[k][6]};
    end
  end

  // stage 2
  logic               valid2;
  logic               first2;
  logic               last2;
  logic [C-1:0][13:0] row2;
  logic [C-1:0]       carry2;
  logic               gclk2;

  fba_cg u_cg_stage2 (.clk(clk), .rst_n(rst_n), .en(valid1), .test_en(scan_en), .gclk(gclk2));

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  always_ff @(posedge gclk2) begin
    first2 <= first1;
    last2 <= last1;
    row2 <= level4;
    for (int k = 0; k < C; k++)
      carry2[k] <= carry1[k][7];
  end

  // accumulators, the row sum is registered so the loop holds only the add
  logic gclk3;

  fba_cg u_cg_accumulate (.clk(clk), .rst_n(rst_n), .en(valid2), .test_en(scan_en), .gclk(gclk3));

  always_ff @(posedge gclk3) begin
    for (int k = 0; k < C; k++)
      sums[k] <= (sums[k] & {18{~first2}}) + {4'd0, row2[k]} + {17'd0, carry2[k]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sums_valid <= 1'b0;
    else
      sums_valid <= valid2 & last2;
  end

endmodule
