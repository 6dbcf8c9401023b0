module fba_match
  import fba_pkg::*;
#(
  parameter int CANDIDATES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  logic         start,
  output logic         done,
  input  logic         fifo_mode,
  input  logic         fifo_in_valid,
  output logic         fifo_in_ready,
  input  logic [255:0] fifo_in_data,
  output logic         fifo_out_valid,
  input  logic         fifo_out_ready,
  output logic [255:0] fifo_out_data,
  output logic         win_req_valid,
  input  logic         win_req_ready,
  output logic [31:0]  win_req_addr,
  output logic [4:0]   win_req_beats,
  input  logic         win_data_valid,
  output logic         win_data_ready,
  output logic         ref_req_valid,
  input  logic         ref_req_ready,
  output logic [31:0]  ref_req_addr,
  output logic [4:0]   ref_req_beats,
  input  logic         ref_data_valid,
  output logic         ref_data_ready,
  input  logic [255:0] rd_data,
  input  logic         rd_data_last,
  output logic         pt_valid,
  input  logic         pt_ready,
  output logic         pt_ok,
  output logic         pt_last,
  output logic [12:0]  pt_x,
  output logic [12:0]  pt_y,
  output logic [7:0]   pt_vx,
  output logic [7:0]   pt_vy
);
  assign done = 1'b0;
  assign fifo_in_ready = 1'b0;
  assign fifo_out_valid = 1'b0;
  assign fifo_out_data = '0;
  assign win_req_valid = 1'b0;
  assign win_req_addr = '0;
  assign win_req_beats = '0;
  assign win_data_ready = 1'b0;
  assign ref_req_valid = 1'b0;
  assign ref_req_addr = '0;
  assign ref_req_beats = '0;
  assign ref_data_ready = 1'b0;
  assign pt_valid = 1'b0;
  assign pt_ok = 1'b0;
  assign pt_last = 1'b0;
  assign pt_x = '0;
  assign pt_y = '0;
  assign pt_vx = '0;
  assign pt_vy = '0;

  // window banks and reference store, placeholders until the matcher is written
  fba_sram_256x128 u_win0 (.clk(clk), .scan_en(scan_en), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata());
  fba_sram_256x128 u_win1 (.clk(clk), .scan_en(scan_en), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata());
  fba_sram_256x64  u_ref  (.clk(clk), .scan_en(scan_en), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata());
endmodule
