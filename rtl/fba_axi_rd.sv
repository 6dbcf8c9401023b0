module fba_axi_rd (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][31:0] req_addr,
  input  logic [3:0][4:0]  req_beats,
  output logic [3:0]       data_valid,
  input  logic [3:0]       data_ready,
  output logic [255:0]     data,
  output logic             data_last,
  output logic             error,
  output logic [1:0]       m_axi_arid,
  output logic [31:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  input  logic [1:0]       m_axi_rid,
  input  logic [255:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready
);
  assign req_ready = '0;
  assign data_valid = '0;
  assign data = '0;
  assign data_last = 1'b0;
  assign error = 1'b0;
  assign m_axi_arid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_arsize = '0;
  assign m_axi_arburst = '0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready = 1'b0;
endmodule
