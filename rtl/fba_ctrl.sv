module fba_ctrl
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  logic         start,
  output logic         busy,
  output logic         result_valid,
  output fba_result_t  result,
  input  logic         irq_clear,
  output logic         irq,
  output logic         pyr_start,
  output logic         pyr_sel_ref,
  input  logic         pyr_done,
  input  logic [2:0]   pyr_accept,
  output logic         fifo_mode,
  output logic         match_start,
  input  logic         match_done,
  output logic         fit_start,
  input  logic         fit_done,
  input  fba_model_t   fit_model,
  input  logic         fit_failed,
  input  logic [1:0]   fit_reason,
  input  logic [7:0]   fit_points,
  output logic         warp_start,
  output fba_model_t   warp_model,
  input  logic         warp_done,
  input  logic [2:0]   warp_written,
  input  logic         wr_idle,
  input  logic         rd_error,
  input  logic         wr_error
);
  assign busy = 1'b0;
  assign result_valid = 1'b0;
  assign result = '0;
  assign irq = 1'b0;
  assign pyr_start = 1'b0;
  assign pyr_sel_ref = 1'b0;
  assign fifo_mode = 1'b0;
  assign match_start = 1'b0;
  assign fit_start = 1'b0;
  assign warp_start = 1'b0;
  assign warp_model = '0;
endmodule
