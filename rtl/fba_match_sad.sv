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

  // stage 1
  logic                     valid1;
  logic                     first1;
  logic                     last1;
  logic [C-1:0][15:0][9:0]  folded1;
  logic [C-1:0][15:0]       carry1;
  logic                     gclk1;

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
    folded1 <= folded;
    carry1 <= carry;
  end

  // Each row total is reduced by a tree of 3:2 compressors to two words, and the carry ripple is left to the next
  // stage, because a chain of ripple adders here would not fit one cycle. The free low bit of every compressor's
  // carry word takes one of the missing carries, and the last two go into the row adder and the accumulator.
  localparam int LEVELS = 6;

  logic [C-1:0][1:0][13:0] pair;
  logic [C-1:0][1:0]       carry_rest;

  always_comb begin
    for (int k = 0; k < C; k++) begin
      logic [15:0][13:0] terms;
      logic [15:0][13:0] reduced;
      int count;
      int inject;
      for (int c = 0; c < 16; c++)
        terms[c] = {4'd0, folded1[k][c]};
      count = 16;
      inject = 0;
      for (int level = 0; level < LEVELS; level++) begin
        reduced = '0;
        for (int group = 0; group < 5; group++) begin
          if (group < count / 3) begin
            reduced[2*group] = terms[3*group] ^ terms[3*group+1] ^ terms[3*group+2];
            reduced[2*group+1] = {(terms[3*group][12:0] & terms[3*group+1][12:0])
                                  | (terms[3*group][12:0] & terms[3*group+2][12:0])
                                  | (terms[3*group+1][12:0] & terms[3*group+2][12:0]), carry1[k][inject]};
            inject = inject + 1;
          end
        end
        for (int rest = 0; rest < 2; rest++)
          if (rest < count % 3)
            reduced[2*(count/3) + rest] = terms[3*(count/3) + rest];
        count = 2*(count/3) + count % 3;
        terms = reduced;
      end
      pair[k][0] = terms[0];
      pair[k][1] = terms[1];
      carry_rest[k] = carry1[k][15:14];
    end
  end

  // stage 2
  // Bounds on the tree's words show that bit 13 of the sum word is never set, so it is held as 13 bits.
  logic                    valid2;
  logic                    first2;
  logic                    last2;
  logic [C-1:0][12:0]      sum_word2;
  logic [C-1:0][13:0]      carry_word2;
  logic [C-1:0][1:0]       carry2;
  logic                    gclk2;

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
    for (int k = 0; k < C; k++) begin
      sum_word2[k] <= pair[k][0][12:0];
      carry_word2[k] <= pair[k][1];
    end
    carry2 <= carry_rest;
  end

  // stage 3, row sums
  logic               valid3;
  logic               first3;
  logic               last3;
  logic [C-1:0][13:0] row3;
  logic [C-1:0]       carry3;
  logic               gclk3;

  fba_cg u_cg_stage3 (.clk(clk), .rst_n(rst_n), .en(valid2), .test_en(scan_en), .gclk(gclk3));

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  always_ff @(posedge gclk3) begin
    first3 <= first2;
    last3 <= last2;
    for (int k = 0; k < C; k++) begin
      row3[k] <= {1'b0, sum_word2[k]} + carry_word2[k] + {13'd0, carry2[k][0]};
      carry3[k] <= carry2[k][1];
    end
  end

  // accumulators
  // The carry out of the low 7 bits goes into the upper 11 one row late, and the sums output adds the last one,
  // so the loop holds no adder wider than 11 bits.
  logic                 gclk4;
  logic [C-1:0][6:0]    sum_low;
  logic [C-1:0][10:0]   sum_high;
  logic [C-1:0]         sum_carry;

  fba_cg u_cg_accumulate (.clk(clk), .rst_n(rst_n), .en(valid3), .test_en(scan_en), .gclk(gclk4));

  always_ff @(posedge gclk4) begin
    for (int k = 0; k < C; k++) begin
      if (first3) begin
        {sum_carry[k], sum_low[k]} <= {1'b0, row3[k][6:0]} + {7'd0, carry3[k]};
        sum_high[k] <= {4'd0, row3[k][13:7]};
      end else begin
        {sum_carry[k], sum_low[k]} <= {1'b0, sum_low[k]} + {1'b0, row3[k][6:0]} + {7'd0, carry3[k]};
        sum_high[k] <= sum_high[k] + {4'd0, row3[k][13:7]} + {10'd0, sum_carry[k]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < C; k++)
      sums[k] = {sum_high[k] + {10'd0, sum_carry[k]}, sum_low[k]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sums_valid <= 1'b0;
    else
      sums_valid <= valid3 & last3;
  end

endmodule
