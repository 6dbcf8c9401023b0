// Unit testbench of the clock gate
module tb_cg;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic gclk;

  always #5 clk = !clk;

  fba_cg dut (.*);

  // a counter behind the gate, reset like every gated group
  logic [7:0] count;
  int         pulses;
  int         errors = 0;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 8'd1;
  end

  always @(posedge gclk)
    pulses++;

  // count gated edges over some cycles with the inputs held
  task automatic expect_pulses(input string name, input logic reset, input logic enable, input logic test,
                               input int cycles, input int wanted);
    @(negedge clk);
    rst_n = !reset;
    en = enable;
    test_en = test;
    @(negedge clk);
    pulses = 0;
    repeat (cycles) @(negedge clk);
    if (pulses != wanted) begin
      $display("ERROR %s: %0d gated edges in %0d cycles, expected %0d", name, pulses, cycles, wanted);
      errors++;
    end
  endtask

  initial begin
    // open in reset whatever the enable, so the group behind it is reset
    expect_pulses("reset, enable low", 1'b1, 1'b0, 1'b0, 8, 8);
    if (count !== 8'd0) begin
      $display("ERROR counter behind the gate is %0d after reset", count);
      errors++;
    end
    expect_pulses("reset, enable high", 1'b1, 1'b1, 1'b0, 8, 8);
    expect_pulses("enable low", 1'b0, 1'b0, 1'b0, 8, 0);
    expect_pulses("enable high", 1'b0, 1'b1, 1'b0, 8, 8);
    expect_pulses("scan enable", 1'b0, 1'b0, 1'b1, 8, 8);

    // an enable that rises and falls while the clock is high gives no edge
    @(negedge clk);
    en = 1'b0;
    test_en = 1'b0;
    @(negedge clk);
    pulses = 0;
    @(posedge clk);
    #2 en = 1'b1;
    #2 en = 1'b0;
    repeat (2) @(negedge clk);
    if (pulses != 0) begin
      $display("ERROR enable pulse in the high phase gave %0d edges", pulses);
      errors++;
    end

    $display("RESULT errors %0d", errors);
    if (errors != 0)
      $display("clock gate unit test: FAIL");
    else
      $display("clock gate unit test: PASS");
    $finish;
  end

endmodule
