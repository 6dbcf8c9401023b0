// Focus-bracket alignment and breathing compensator
module fba
  import fba_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-Lite register slave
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

  // AXI4 read master
  output logic [1:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [1:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4 write master
  output logic [1:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // interrupt
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout, so the RTL ties the outputs
  assign scan_out = 16'd0;

  // resets seen from the other domain
  logic core_rst_n_hclk;
  logic core_rst_n_sync;
  logic fabric_rst_n_clk;

  fba_rst_sync u_core_rst_sync (
    .clk       (hclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_hclk)
  );

  fba_rst_sync u_fabric_rst_sync (
    .clk       (clk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n_clk)
  );

  // register file and crossings
  fba_cfg_t    cfg_hclk;
  fba_cfg_t    cfg;
  logic        start_req_hclk;
  logic        start_ack_hclk;
  logic        start_err_hclk;
  logic        result_valid_hclk;
  fba_result_t result_hclk;
  logic        busy_hclk;
  logic        irq_clear_hclk;
  logic        irq_hclk;
  logic        start;
  logic        result_valid;
  logic        result_done;
  fba_result_t result;
  logic        busy;
  logic        irq_clear;

  fba_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n_sync),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cfg             (cfg_hclk),
    .start_req       (start_req_hclk),
    .start_ack       (start_ack_hclk),
    .start_err       (start_err_hclk),
    .busy            (busy_hclk),
    .result_valid    (result_valid_hclk),
    .result          (result_hclk),
    .irq_pending     (irq_hclk),
    .irq_clear       (irq_clear_hclk)
  );

  fba_cdc u_cdc (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_rst_n_hclk   (core_rst_n_hclk),
    .clk               (clk),
    .rst_n             (rst_n),
    .fabric_rst_n_clk  (fabric_rst_n_clk),
    .scan_en           (scan_en),
    .core_rst_n_sync   (core_rst_n_sync),
    .cfg_hclk          (cfg_hclk),
    .start_req_hclk    (start_req_hclk),
    .start_ack_hclk    (start_ack_hclk),
    .start_err_hclk    (start_err_hclk),
    .busy_hclk         (busy_hclk),
    .result_valid_hclk (result_valid_hclk),
    .result_hclk       (result_hclk),
    .irq_hclk          (irq_hclk),
    .irq_clear_hclk    (irq_clear_hclk),
    .cfg               (cfg),
    .start             (start),
    .busy              (busy),
    .result_valid      (result_valid),
    .result            (result),
    .result_done       (result_done),
    .irq               (irq),
    .irq_clear         (irq_clear)
  );

  // read clients and write streams
  logic [3:0]        rd_req_valid;
  logic [3:0]        rd_req_ready;
  logic [3:0][31:0]  rd_req_addr;
  logic [3:0][4:0]   rd_req_beats;
  logic [3:0]        rd_data_valid;
  logic [3:0]        rd_data_ready;
  logic [255:0]      rd_data;
  logic              rd_data_last;
  logic [3:0]        wr_valid;
  logic [3:0]        wr_ready;
  logic [3:0][31:0]  wr_addr;
  logic [3:0][255:0] wr_data;
  logic [3:0][31:0]  wr_strb;
  logic [3:0]        wr_last;
  logic              wr_idle;
  logic              rd_idle;
  logic              rd_error;
  logic              wr_error;

  // job sequencing
  logic        pyr_start;
  logic        pyr_sel_ref;
  logic        pyr_done;
  logic        pyr_quad;
  logic        fifo_mode;
  logic        match_start;
  logic        match_done;
  logic        fit_start;
  logic        fit_done;
  fba_model_t  fit_model;
  logic        fit_failed;
  logic [1:0]  fit_reason;
  logic [7:0]  fit_points;
  logic        warp_start;
  fba_model_t  warp_model;
  logic        warp_done;
  logic [2:0]  warp_written;
  logic        warp_quad;

  fba_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .start        (start),
    .busy         (busy),
    .result_valid (result_valid),
    .result       (result),
    .result_done  (result_done),
    .irq_clear    (irq_clear),
    .irq          (irq),
    .pyr_start    (pyr_start),
    .pyr_sel_ref  (pyr_sel_ref),
    .pyr_done     (pyr_done),
    .pyr_quad     (pyr_quad),
    .fifo_mode    (fifo_mode),
    .match_start  (match_start),
    .match_done   (match_done),
    .fit_start    (fit_start),
    .fit_done     (fit_done),
    .fit_model    (fit_model),
    .fit_failed   (fit_failed),
    .fit_reason   (fit_reason),
    .fit_points   (fit_points),
    .warp_start   (warp_start),
    .warp_model   (warp_model),
    .warp_done    (warp_done),
    .warp_quad    (warp_quad),
    .wr_idle      (wr_idle),
    .rd_idle      (rd_idle),
    .rd_error     (rd_error),
    .wr_error     (wr_error)
  );

  // pyramid input passes through the window banks while the matcher is idle
  logic         pyr_in_valid;
  logic         pyr_in_ready;
  logic [255:0] pyr_in_data;

  // matched grid points
  logic         pt_valid;
  logic         pt_ready;
  logic         pt_ok;
  logic         pt_last;
  logic [12:0]  pt_x;
  logic [12:0]  pt_y;
  logic [7:1]   pt_vx;
  logic [7:1]   pt_vy;

  fba_pyr u_pyr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .start         (pyr_start),
    .sel_ref       (pyr_sel_ref),
    .done          (pyr_done),
    .accept_quad   (pyr_quad),
    .rd_req_valid  (rd_req_valid[RD_PYR]),
    .rd_req_ready  (rd_req_ready[RD_PYR]),
    .rd_req_addr   (rd_req_addr[RD_PYR]),
    .rd_req_beats  (rd_req_beats[RD_PYR]),
    .in_valid      (pyr_in_valid),
    .in_ready      (pyr_in_ready),
    .in_data       (pyr_in_data),
    .l1_valid      (wr_valid[WR_L1]),
    .l1_ready      (wr_ready[WR_L1]),
    .l1_addr       (wr_addr[WR_L1]),
    .l1_data       (wr_data[WR_L1]),
    .l1_strb       (wr_strb[WR_L1]),
    .l1_last       (wr_last[WR_L1]),
    .l2_valid      (wr_valid[WR_L2]),
    .l2_ready      (wr_ready[WR_L2]),
    .l2_addr       (wr_addr[WR_L2]),
    .l2_data       (wr_data[WR_L2]),
    .l2_strb       (wr_strb[WR_L2]),
    .l2_last       (wr_last[WR_L2])
  );

  // CANDIDATES set from the synthesized cell counts: 8 is the value nearest the planned size
  fba_match #(
    .CANDIDATES (8)
  ) u_match (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .start           (match_start),
    .done            (match_done),
    .fifo_mode       (fifo_mode),
    .fifo_in_valid   (rd_data_valid[RD_PYR]),
    .fifo_in_ready   (rd_data_ready[RD_PYR]),
    .fifo_in_data    (rd_data),
    .fifo_out_valid  (pyr_in_valid),
    .fifo_out_ready  (pyr_in_ready),
    .fifo_out_data   (pyr_in_data),
    .win_req_valid   (rd_req_valid[RD_WINDOW]),
    .win_req_ready   (rd_req_ready[RD_WINDOW]),
    .win_req_addr    (rd_req_addr[RD_WINDOW]),
    .win_req_beats   (rd_req_beats[RD_WINDOW]),
    .win_data_valid  (rd_data_valid[RD_WINDOW]),
    .win_data_ready  (rd_data_ready[RD_WINDOW]),
    .ref_req_valid   (rd_req_valid[RD_REF]),
    .ref_req_ready   (rd_req_ready[RD_REF]),
    .ref_req_addr    (rd_req_addr[RD_REF]),
    .ref_req_beats   (rd_req_beats[RD_REF]),
    .ref_data_valid  (rd_data_valid[RD_REF]),
    .ref_data_ready  (rd_data_ready[RD_REF]),
    .rd_data         (rd_data),
    .rd_data_last    (rd_data_last),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready),
    .pt_ok           (pt_ok),
    .pt_last         (pt_last),
    .pt_x            (pt_x),
    .pt_y            (pt_y),
    .pt_vx           (pt_vx),
    .pt_vy           (pt_vy)
  );

  fba_fit u_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg         (cfg),
    .start       (fit_start),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_ok       (pt_ok),
    .pt_last     (pt_last),
    .pt_x        (pt_x),
    .pt_y        (pt_y),
    .pt_vx       (pt_vx),
    .pt_vy       (pt_vy),
    .done        (fit_done),
    .model       (fit_model),
    .failed      (fit_failed),
    .reason      (fit_reason),
    .points      (fit_points)
  );

  fba_warp u_warp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .model          (warp_model),
    .start          (warp_start),
    .done           (warp_done),
    .written        (warp_written),
    .rd_req_valid   (rd_req_valid[RD_TILE]),
    .rd_req_ready   (rd_req_ready[RD_TILE]),
    .rd_req_addr    (rd_req_addr[RD_TILE]),
    .rd_req_beats   (rd_req_beats[RD_TILE]),
    .rd_data_valid  (rd_data_valid[RD_TILE]),
    .rd_data_ready  (rd_data_ready[RD_TILE]),
    .rd_data        (rd_data),
    .rd_data_last   (rd_data_last),
    .luma_valid     (wr_valid[WR_LUMA]),
    .luma_ready     (wr_ready[WR_LUMA]),
    .luma_addr      (wr_addr[WR_LUMA]),
    .luma_data      (wr_data[WR_LUMA]),
    .luma_strb      (wr_strb[WR_LUMA]),
    .luma_last      (wr_last[WR_LUMA]),
    .chroma_valid   (wr_valid[WR_CHROMA]),
    .chroma_ready   (wr_ready[WR_CHROMA]),
    .chroma_addr    (wr_addr[WR_CHROMA]),
    .chroma_data    (wr_data[WR_CHROMA]),
    .chroma_strb    (wr_strb[WR_CHROMA]),
    .chroma_last    (wr_last[WR_CHROMA])
  );

  // The warp writes whole quads, so the control unit counts them from bit 2 alone
  assign warp_quad = warp_written[2];

  warp_writes_quads: assert property (@(posedge clk) disable iff (!rst_n) warp_written[1:0] == 2'd0);

  fba_axi_rd u_axi_rd (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (rd_req_valid),
    .req_ready      (rd_req_ready),
    .req_addr       (rd_req_addr),
    .req_beats      (rd_req_beats),
    .data_valid     (rd_data_valid),
    .data_ready     (rd_data_ready),
    .data           (rd_data),
    .data_last      (rd_data_last),
    .idle           (rd_idle),
    .error          (rd_error),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready)
  );

  fba_axi_wr u_axi_wr (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_strb        (wr_strb),
    .wr_last        (wr_last),
    .idle           (wr_idle),
    .error          (wr_error),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

endmodule
