module fba_pyr
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  logic         start,
  input  logic         sel_ref,
  output logic         done,
  output logic [2:0]   accept,
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [31:0]  rd_req_addr,
  output logic [4:0]   rd_req_beats,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         l1_valid,
  input  logic         l1_ready,
  output logic [31:0]  l1_addr,
  output logic [255:0] l1_data,
  output logic [31:0]  l1_strb,
  output logic         l1_last,
  output logic         l2_valid,
  input  logic         l2_ready,
  output logic [31:0]  l2_addr,
  output logic [255:0] l2_data,
  output logic [31:0]  l2_strb,
  output logic         l2_last
);
  assign done = 1'b0;
  assign accept = '0;
  assign rd_req_valid = 1'b0;
  assign rd_req_addr = '0;
  assign rd_req_beats = '0;
  assign in_ready = 1'b0;
  assign l1_valid = 1'b0;
  assign l1_addr = '0;
  assign l1_data = '0;
  assign l1_strb = '0;
  assign l1_last = 1'b0;
  assign l2_valid = 1'b0;
  assign l2_addr = '0;
  assign l2_data = '0;
  assign l2_strb = '0;
  assign l2_last = 1'b0;

  fba_sram_64x256 u_line (.clk(clk), .scan_en(scan_en), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata());
endmodule
