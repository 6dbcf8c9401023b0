// Exhaustive testbench of the rounded division by 25: every 15-bit total
module tb_div25;

  localparam int LARGEST_SUM = 25 * 1023;
  localparam int TOTALS = 1 << 15;

  logic        clk = 1'b0;
  logic        en;
  logic [14:0] total;
  logic [9:0]  quotient;

  always #5 clk = !clk;

  fba_pyr_div25 dut (.*);

  logic [9:0] table_out [TOTALS];
  int         errors = 0;

  initial begin
    string path;
    if (!$value$plusargs("table=%s", path)) path = "";

    // one total a cycle, with the enable low on every seventh cycle
    en = 1'b0;
    total = '0;
    for (int t = 0; t <= TOTALS; t++) begin
      int cycle;
      cycle = 0;
      do begin
        @(negedge clk);
        en = (cycle % 7) != 6 || t >= TOTALS;
        total = 15'(t);
        cycle++;
        @(posedge clk);
      end while (!en);
      // the quotient of total t - 1 has just been loaded
      #1;
      if (t >= 1) begin
        int s;
        s = t - 1;
        table_out[s] = quotient;
        if (s <= LARGEST_SUM && int'(quotient) != (2 * s + 25) / 50) begin
          if (errors < 10)
            $display("ERROR total %0d: quotient %0d, expected %0d", s, quotient, (2 * s + 25) / 50);
          errors++;
        end
      end
    end

    // a low enable holds the quotient
    @(negedge clk);
    en = 1'b0;
    total = 15'd12345;
    repeat (3) @(posedge clk);
    #1;
    if (quotient != table_out[TOTALS - 1]) begin
      $display("ERROR quotient changed with the enable low");
      errors++;
    end

    if (path != "")
      $writememh(path, table_out);
    $display("totals 0..%0d checked, %0d mismatches", LARGEST_SUM, errors);
    $display("RESULT errors %0d", errors);
    $finish;
  end

endmodule
