module fba_cdc
  import fba_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_rst_n_hclk,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_rst_n_clk,
  input  fba_cfg_t     cfg_hclk,
  input  logic         start_req_hclk,
  output logic         start_ack_hclk,
  output logic         start_err_hclk,
  output logic         busy_hclk,
  output logic         result_valid_hclk,
  output fba_result_t  result_hclk,
  input  logic         irq_clear_hclk,
  output fba_cfg_t     cfg,
  output logic         start,
  input  logic         busy,
  input  logic         result_valid,
  input  fba_result_t  result,
  output logic         irq_clear
);
  assign start_ack_hclk = 1'b0;
  assign start_err_hclk = 1'b0;
  assign busy_hclk = 1'b0;
  assign result_valid_hclk = 1'b0;
  assign result_hclk = '0;
  assign cfg = '0;
  assign start = 1'b0;
  assign irq_clear = 1'b0;
endmodule
