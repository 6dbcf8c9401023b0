// Control outputs after both resets, from an unknown start
`timescale 1ps/1ps
module xcheck_tb;

  localparam time CORE_PERIOD = 909;
  localparam time FABRIC_PERIOD = 2500;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_CHECK_CYCLES = 200;
  localparam int FABRIC_CHECK_CYCLES = 72;
  localparam int REPORTS = 20;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [1:0]   m_axi_arid;
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire  [1:0]   m_axi_awid;
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_awvalid;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_bready;
  wire          irq;
  wire  [15:0]  scan_out;

  // Idle bus inputs, mission mode
  fba dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid     (2'd0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bid     (2'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks, the fabric clock at a random phase to the core clock
  time fabric_phase;

  initial begin
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    fabric_phase = $urandom_range(FABRIC_PERIOD - 1);
    #(fabric_phase);
    forever #(FABRIC_PERIOD / 2) hclk = ~hclk;
  end

  // Resets held for their minimum lengths from time 0, each released after a rising edge of its clock
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(FABRIC_PERIOD / 4);
    hresetn = 1'b1;
  end

  int unknowns = 0;

  function automatic void report_unknown(string name, string clock_name, int cycle);
    if (unknowns < REPORTS) begin
      $error("%s is unknown %0d %s cycles after reset", name, cycle, clock_name);
    end
    unknowns++;
  endfunction

  // Core clock outputs, sampled mid-cycle from the release on
  initial begin
    wait (rst_n);
    for (int cycle = 0; cycle < CORE_CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(m_axi_arvalid)) report_unknown("m_axi_arvalid", "clk", cycle);
      if ($isunknown(m_axi_rready)) report_unknown("m_axi_rready", "clk", cycle);
      if ($isunknown(m_axi_awvalid)) report_unknown("m_axi_awvalid", "clk", cycle);
      if ($isunknown(m_axi_wvalid)) report_unknown("m_axi_wvalid", "clk", cycle);
      if ($isunknown(m_axi_bready)) report_unknown("m_axi_bready", "clk", cycle);
      if ($isunknown(irq)) report_unknown("irq", "clk", cycle);
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        report_unknown("AR address, id or length", "clk", cycle);
      if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}))
        report_unknown("AW address, id or length", "clk", cycle);
      if (m_axi_wvalid === 1'b1 && $isunknown(m_axi_wlast))
        report_unknown("m_axi_wlast", "clk", cycle);
    end
  end

  // Fabric clock outputs
  initial begin
    wait (hresetn);
    for (int cycle = 0; cycle < FABRIC_CHECK_CYCLES; cycle++) begin
      @(negedge hclk);
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", "hclk", cycle);
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", "hclk", cycle);
    end
  end

  initial begin
    #(CORE_PERIOD * (CORE_RESET_CYCLES + CORE_CHECK_CYCLES + 4));
    wait (hresetn);
    #(FABRIC_PERIOD * (FABRIC_CHECK_CYCLES + 2));
    if (unknowns != 0) begin
      $error("FAIL xcheck: %0d unknown control output samples, fabric clock phase %0t", unknowns, fabric_phase);
    end else begin
      $display("PASS xcheck: control outputs known after reset, fabric clock phase %0t", fabric_phase);
    end
    $finish;
  end

endmodule
