// Reset synchronizer: asynchronous assertion, two-flop release
module fba_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // These two flops are the only non-scan and asynchronously reset flops of the block
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Bypassed in test so that shift sees the reset port directly
  assign rst_n = test_mode ? arst_n : held;

endmodule
