// Shift testbench for every scan chain of the stitched netlist
module scan_tb;

  `include "chains.svh"

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // The tester runs both clock ports on one 10 ns shift clock
  always #5 clock = ~clock;

  fba dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .hclk          (clock),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rid     (2'd0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (2'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  // Check of one chain at one length and polarity
  function automatic bit follows(int chain, int length, bit inversion);
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle - length] ^ inversion)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;
    int length;
    bit inversion;

    // Random bits in, scan outputs sampled before each new bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Each chain's delay and polarity, searched over every length that leaves a full window
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int delay = 1; delay <= CYCLES - WINDOW && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          if (follows(chain, delay, 1'(polarity))) begin
            length = delay;
            inversion = 1'(polarity);
          end
        end
      end
      if (length < 0) begin
        $display("FAIL scan: chain %0d does not shift, scan_out follows scan_in at no length up to %0d",
                 chain, CYCLES - WINDOW);
        failures++;
      end else if (length != TRACED_LENGTH[chain] || inversion != TRACED_INVERSION[chain]) begin
        $display("FAIL scan: chain %0d shifts through %0d flops with inversion %0d, the netlist traces %0d with %0d",
                 chain, length, inversion, TRACED_LENGTH[chain], TRACED_INVERSION[chain]);
        failures++;
      end else if (inversion) begin
        $display("scan: chain %0d shifts through %0d flops, inverting", chain, length);
      end else begin
        $display("scan: chain %0d shifts through %0d flops", chain, length);
      end
    end

    if (failures != 0) begin
      $fatal(1, "FAIL scan: %0d of %0d chains", failures, CHAINS);
    end
    $display("PASS scan: %0d chains shifted over %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
