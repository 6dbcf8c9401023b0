module fba_regs
  import fba_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output fba_cfg_t     cfg,
  output logic         start_req,
  input  logic         start_ack,
  input  logic         start_err,
  input  logic         busy,
  input  logic         result_valid,
  input  fba_result_t  result,
  output logic         irq_clear
);
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign cfg = '0;
  assign start_req = 1'b0;
  assign irq_clear = 1'b0;
endmodule
