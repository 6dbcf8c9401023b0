module fba_warp
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  fba_model_t   model,
  input  logic         start,
  output logic         done,
  output logic [2:0]   written,
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [31:0]  rd_req_addr,
  output logic [4:0]   rd_req_beats,
  input  logic         rd_data_valid,
  output logic         rd_data_ready,
  input  logic [255:0] rd_data,
  input  logic         rd_data_last,
  output logic         luma_valid,
  input  logic         luma_ready,
  output logic [31:0]  luma_addr,
  output logic [255:0] luma_data,
  output logic [31:0]  luma_strb,
  output logic         luma_last,
  output logic         chroma_valid,
  input  logic         chroma_ready,
  output logic [31:0]  chroma_addr,
  output logic [255:0] chroma_data,
  output logic [31:0]  chroma_strb,
  output logic         chroma_last
);
  assign done = 1'b0;
  assign written = '0;
  assign rd_req_valid = 1'b0;
  assign rd_req_addr = '0;
  assign rd_req_beats = '0;
  assign rd_data_ready = 1'b0;
  assign luma_valid = 1'b0;
  assign luma_addr = '0;
  assign luma_data = '0;
  assign luma_strb = '0;
  assign luma_last = 1'b0;
  assign chroma_valid = 1'b0;
  assign chroma_addr = '0;
  assign chroma_data = '0;
  assign chroma_strb = '0;
  assign chroma_last = 1'b0;

  fba_sram_256x128 u_tile00 (.clk(clk), .scan_en(scan_en), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata());
  fba_sram_256x128 u_tile01 (.clk(clk), .scan_en(scan_en), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata());
  fba_sram_256x128 u_tile10 (.clk(clk), .scan_en(scan_en), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata());
  fba_sram_256x128 u_tile11 (.clk(clk), .scan_en(scan_en), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata());
endmodule
