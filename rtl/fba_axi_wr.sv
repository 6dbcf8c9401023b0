module fba_axi_wr (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        wr_valid,
  output logic [3:0]        wr_ready,
  input  logic [3:0][31:0]  wr_addr,
  input  logic [3:0][255:0] wr_data,
  input  logic [3:0][31:0]  wr_strb,
  input  logic [3:0]        wr_last,
  output logic              idle,
  output logic              error,
  output logic [1:0]        m_axi_awid,
  output logic [31:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic [1:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);
  assign wr_ready = '0;
  assign idle = 1'b1;
  assign error = 1'b0;
  assign m_axi_awid = '0;
  assign m_axi_awaddr = '0;
  assign m_axi_awlen = '0;
  assign m_axi_awsize = '0;
  assign m_axi_awburst = '0;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_wdata = '0;
  assign m_axi_wstrb = '0;
  assign m_axi_wlast = 1'b0;
  assign m_axi_wvalid = 1'b0;
  assign m_axi_bready = 1'b0;
endmodule
