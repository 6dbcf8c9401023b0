`timescale 1ns/1ps
// Top-level cases of the band rule: the W2 model refused without traffic, the same frame with k = 1/64 warped
module tb_band_refusal;

  // registers
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ         = 12'h00C;
  localparam logic [11:0] REG_FRAME       = 12'h010;
  localparam logic [11:0] REG_CAP_Y       = 12'h020;
  localparam logic [11:0] REG_CAP_C       = 12'h024;
  localparam logic [11:0] REG_OUT_Y       = 12'h030;
  localparam logic [11:0] REG_OUT_C       = 12'h034;
  localparam logic [11:0] REG_STRIDE_Y    = 12'h038;
  localparam logic [11:0] REG_FIT         = 12'h054;
  localparam logic [11:0] REG_CENTER      = 12'h058;
  localparam logic [11:0] REG_MODEL_S     = 12'h05C;
  localparam logic [11:0] REG_MODEL_K     = 12'h060;
  localparam logic [11:0] REG_MODEL_TX    = 12'h064;
  localparam logic [11:0] REG_MODEL_TY    = 12'h068;
  localparam logic [11:0] REG_WARP_PIXELS = 12'h080;

  localparam logic [31:0] START       = 32'h8000_0000;
  localparam logic [31:0] IRQ_ENABLE  = 32'h0000_0100;
  localparam logic [31:0] JOB_WARP    = 32'h0000_0002;
  localparam logic [31:0] BUSY        = 32'h01;
  localparam logic [31:0] DONE        = 32'h02;
  localparam logic [31:0] FIT_FAILED  = 32'h04;
  localparam logic [31:0] RANGE_ERROR = 32'h20;
  localparam logic [31:0] AXI_ERROR   = 32'h40;
  localparam logic [31:0] CORE_RESET  = 32'h80;

  // frame of finding W2 and its planes, each row padded by one beat
  localparam int          SIDE     = 4096;
  localparam int          STRIDE   = 2 * SIDE + 32;
  localparam logic [31:0] MEM_BASE = 32'h4000_0000;
  localparam int          MEM_BEATS = 1 << 22;
  localparam logic [31:0] CAP_Y    = MEM_BASE + 32'h40;
  localparam logic [31:0] CAP_C    = CAP_Y + SIDE * STRIDE;
  localparam logic [31:0] OUT_Y    = CAP_C + SIDE / 2 * STRIDE;
  localparam logic [31:0] OUT_C    = OUT_Y + SIDE * STRIDE;

  // clocks, as the top-level testbench has them
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  longint clk_cycles = 0;

  initial begin
    forever begin
      #0.454;
      clk = 1'b1;
      #0.455;
      clk = 1'b0;
    end
  end

  initial begin
    #0.337;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // block under test
  logic         rst_n;
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [1:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [1:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [1:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         irq;
  logic [15:0]  scan_out;

  // Inputs reach the block 50 ps after the bench drives them, as in the top-level testbench, so that no
  // flop behind a clock gate sees a value change on its own edge.
  logic          rst_n_in;
  logic          hresetn_in;
  logic          ahb_hready_in;
  logic          m_axi_arready_in;
  logic [1:0]    m_axi_rid_in;
  logic [255:0]  m_axi_rdata_in;
  logic [1:0]    m_axi_rresp_in;
  logic          m_axi_rlast_in;
  logic          m_axi_rvalid_in;
  logic          m_axi_awready_in;
  logic          m_axi_wready_in;
  logic [1:0]    m_axi_bid_in;
  logic [1:0]    m_axi_bresp_in;
  logic          m_axi_bvalid_in;
  assign #0.05 rst_n_in = rst_n;
  assign #0.05 hresetn_in = hresetn;
  assign #0.05 ahb_hready_in = ahb_hreadyout;
  assign #0.05 m_axi_arready_in = m_axi_arready;
  assign #0.05 m_axi_rid_in = m_axi_rid;
  assign #0.05 m_axi_rdata_in = m_axi_rdata;
  assign #0.05 m_axi_rresp_in = m_axi_rresp;
  assign #0.05 m_axi_rlast_in = m_axi_rlast;
  assign #0.05 m_axi_rvalid_in = m_axi_rvalid;
  assign #0.05 m_axi_awready_in = m_axi_awready;
  assign #0.05 m_axi_wready_in = m_axi_wready;
  assign #0.05 m_axi_bid_in = m_axi_bid;
  assign #0.05 m_axi_bresp_in = m_axi_bresp;
  assign #0.05 m_axi_bvalid_in = m_axi_bvalid;

  fba dut (
    .clk           (clk),
    .rst_n         (rst_n_in),
    .hclk          (hclk),
    .hresetn       (hresetn_in),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready_in),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready_in),
    .m_axi_rid     (m_axi_rid_in),
    .m_axi_rdata   (m_axi_rdata_in),
    .m_axi_rresp   (m_axi_rresp_in),
    .m_axi_rlast   (m_axi_rlast_in),
    .m_axi_rvalid  (m_axi_rvalid_in),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready_in),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready_in),
    .m_axi_bid     (m_axi_bid_in),
    .m_axi_bresp   (m_axi_bresp_in),
    .m_axi_bvalid  (m_axi_bvalid_in),
    .m_axi_bready  (m_axi_bready),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  fba_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  fba_tb_axi_mem #(.BASE(MEM_BASE), .BEATS(MEM_BEATS)) u_mem (
    .clk     (clk),
    .rst_n   (rst_n_in),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  int errors = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0t %s", $time, message);
  endfunction

  task automatic finish_run();
    int total;
    finished = 1;
    total = errors + u_ahb.errors + u_mem.errors;
    $display("band refusal: %0d errors (bench %0d, ahb %0d, axi %0d), %0d clk cycles",
             total, errors, u_ahb.errors, u_mem.errors, clk_cycles);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #200us;
    fail("watchdog: 200 us of simulated time");
    finish_run();
  end

  // bus valids seen since the last clear, whether or not the memory took them
  int ar_valid_cycles = 0;
  int aw_valid_cycles = 0;
  int w_valid_cycles  = 0;

  always @(posedge clk) begin
    if (rst_n_in === 1'b1) begin
      if (m_axi_arvalid !== 1'b0) ar_valid_cycles++;
      if (m_axi_awvalid !== 1'b0) aw_valid_cycles++;
      if (m_axi_wvalid !== 1'b0) w_valid_cycles++;
    end
  end

  function automatic void clear_traffic();
    u_mem.clear_counts();
    ar_valid_cycles = 0;
    aw_valid_cycles = 0;
    w_valid_cycles  = 0;
  endfunction

  // AHB access

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit error;
    bit aborted;
    @(posedge hclk);
    u_ahb.write(addr, data, error, aborted);
    if (error || aborted)
      fail($sformatf("write %h to %h: %s", data, addr, aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    @(posedge hclk);
    u_ahb.read(addr, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %h: %s", addr, aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (32) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    for (int i = 0; i < 20; i++) begin
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if (!data[7]) return;
    end
    fail("CORE_RESET still set 20 reads after rst_n was released");
  endtask

  // W2's frame and planes, with the model's k given
  task automatic program_w2(logic [31:0] k);
    reg_write(REG_FRAME, (SIDE << 16) | SIDE);
    reg_write(REG_CAP_Y, CAP_Y);
    reg_write(REG_CAP_C, CAP_C);
    reg_write(REG_OUT_Y, OUT_Y);
    reg_write(REG_OUT_C, OUT_C);
    reg_write(REG_STRIDE_Y, STRIDE);
    reg_write(REG_CENTER, (4095 << 16) | 4095);
    reg_write(REG_FIT, (13 << 16) | 32'h0000_0304);
    reg_write(REG_MODEL_S, 32'h0110_0000);
    reg_write(REG_MODEL_K, k);
    reg_write(REG_MODEL_TX, 32'h0080_0000);
    reg_write(REG_MODEL_TY, 32'h0);
    u_mem.clear_regions();
    u_mem.add_region(CAP_Y, STRIDE, 2 * SIDE, SIDE, 3, 0);
    u_mem.add_region(CAP_C, STRIDE, 2 * SIDE, SIDE / 2, 3, 0);
    u_mem.add_region(OUT_Y, STRIDE, 2 * SIDE, SIDE, 2, 1);
    u_mem.add_region(OUT_C, STRIDE, 2 * SIDE, SIDE / 2, 3, 1);
  endtask

  task automatic start_warp();
    bit error;
    bit aborted;
    @(posedge hclk);
    u_ahb.write(REG_CTRL, START | IRQ_ENABLE | JOB_WARP, error, aborted);
    if (error || aborted)
      fail($sformatf("START of WARP: %s", aborted ? "aborted" : "ERROR response"));
  endtask

  // W2: refused in the range check, so DONE and the interrupt come without any AXI transfer
  task automatic case_w2();
    longint deadline;
    logic [31:0] status;
    program_w2(32'h0010_0000);
    clear_traffic();
    start_warp();
    deadline = clk_cycles + 2000;
    while (!irq && ar_valid_cycles == 0 && clk_cycles < deadline)
      @(posedge clk);
    if (ar_valid_cycles != 0) begin
      fail("W2: the warp started, AXI reads of the capture began");
      reg_read(REG_STATUS, status);
      $display("W2: STATUS %h with reads under way", status);
      finish_run();
      return;
    end
    if (!irq) fail("W2: no interrupt 2000 cycles after START");

    // a late start of the warp would show in the next thousand cycles
    repeat (1000) @(posedge clk);
    reg_read(REG_STATUS, status);
    if ((status & (BUSY | DONE | FIT_FAILED | RANGE_ERROR | AXI_ERROR | CORE_RESET)) !== (DONE | RANGE_ERROR))
      fail($sformatf("W2: STATUS %h, expected DONE and RANGE_ERROR alone", status));
    reg_expect(REG_WARP_PIXELS, '1, 32'h0, "W2: WARP_PIXELS");
    reg_expect(REG_IRQ, 32'h1, 32'h1, "W2: IRQ");
    if (ar_valid_cycles != 0 || aw_valid_cycles != 0 || w_valid_cycles != 0 || u_mem.w_beats != 0 ||
        u_mem.r_beats != 0)
      fail($sformatf("W2: AXI traffic after a refusal, ARVALID %0d, AWVALID %0d, WVALID %0d cycles, %0d write beats",
                     ar_valid_cycles, aw_valid_cycles, w_valid_cycles, u_mem.w_beats));
    $display("W2: STATUS %h, %0d read and %0d write bursts", status, u_mem.ar_count, u_mem.aw_count);

    reg_write(REG_IRQ, 32'h1);
    repeat (4) @(posedge clk);
    #0.01;
    if (irq) fail("W2: irq still high four cycles after IRQ was cleared");
  endtask

  // k = 1/64 on the same frame: accepted, so the warp starts and reads the capture. A refusal would have
  // ended the job within a few dozen cycles. The run stops once read data has come back.
  task automatic case_k64();
    longint deadline;
    logic [31:0] status;
    program_w2(32'h0004_0000);
    clear_traffic();
    start_warp();
    deadline = clk_cycles + 3000;
    while (u_mem.r_beats == 0 && !irq && clk_cycles < deadline)
      @(posedge clk);
    if (irq) fail("k = 1/64: the job ended where the warp must run");
    if (u_mem.ar_count == 0 || u_mem.r_beats == 0)
      fail($sformatf("k = 1/64: %0d read bursts and %0d beats 3000 cycles after START", u_mem.ar_count, u_mem.r_beats));
    // RANGE_ERROR still shows W2's result here, because a job's result is recorded when it ends
    reg_read(REG_STATUS, status);
    if ((status & (BUSY | DONE | AXI_ERROR)) !== BUSY)
      fail($sformatf("k = 1/64: STATUS %h while the warp runs, expected BUSY without DONE", status));
    if (u_mem.aw_count != 0 || w_valid_cycles != 0)
      fail("k = 1/64: output written before any capture was read");
    $display("k = 1/64: STATUS %h, %0d read bursts and %0d beats of the capture so far", status, u_mem.ar_count,
             u_mem.r_beats);
  endtask

  initial begin
    string which;
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("case=%s", which))
      which = "all";
    u_mem.read_latency = 40;
    reset_both();
    if (which == "all" || which == "w2") case_w2();
    if (!finished && (which == "all" || which == "k64")) case_k64();
    if (which != "all" && which != "w2" && which != "k64") fail($sformatf("unknown case %s", which));
    if (!finished) finish_run();
  end

endmodule
