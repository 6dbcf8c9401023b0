`timescale 1ns/1ps
// Top-level testbench of the block's refill and result cases: late_beat, stray_read, tall_frame, result_reset
module fba_tb_faults;

  // registers
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ          = 12'h00C;
  localparam logic [11:0] REG_REF_Y        = 12'h014;
  localparam logic [11:0] REG_REF_L1       = 12'h018;
  localparam logic [11:0] REG_REF_L2       = 12'h01C;
  localparam logic [11:0] REG_CAP_Y        = 12'h020;
  localparam logic [11:0] REG_CAP_C        = 12'h024;
  localparam logic [11:0] REG_CAP_L1       = 12'h028;
  localparam logic [11:0] REG_CAP_L2       = 12'h02C;
  localparam logic [11:0] REG_OUT_Y        = 12'h030;
  localparam logic [11:0] REG_OUT_C        = 12'h034;
  localparam logic [11:0] REG_STRIDE_Y     = 12'h038;
  localparam logic [11:0] REG_STRIDE_L1    = 12'h03C;
  localparam logic [11:0] REG_STRIDE_L2    = 12'h040;
  localparam logic [11:0] REG_MODEL_S      = 12'h05C;
  localparam logic [11:0] REG_PYR_PIXELS   = 12'h070;
  localparam logic [11:0] REG_WARP_PIXELS  = 12'h080;

  localparam logic [31:0] START      = 32'h8000_0000;
  localparam logic [31:0] IRQ_ENABLE = 32'h0000_0100;
  localparam logic [31:0] BUSY       = 32'h01;
  localparam logic [31:0] DONE       = 32'h02;
  localparam logic [31:0] CORE_RESET = 32'h80;

  localparam int JOB_REF     = 0;
  localparam int JOB_ANALYZE = 1;
  localparam int JOB_WARP    = 2;
  localparam int JOB_ALIGN   = 3;

  // expected-file words and flags, as model/gen_cases.py writes them
  localparam int EXP_STATUS  = 0;
  localparam int EXP_MASK    = 1;
  localparam int EXP_MODEL   = 2;
  localparam int EXP_PYR     = 6;
  localparam int EXP_WARP    = 7;
  localparam int EXP_FLAGS   = 8;
  localparam int EXP_WIDTH   = 9;
  localparam int EXP_HEIGHT  = 10;
  localparam int EXP_POINTS  = 11;
  localparam int NO_OUTPUT   = 1 << 8;

  // memory and planes
  localparam logic [31:0] MEM_BASE = 32'h6000_0000;
  localparam int MEM_BEATS = 1 << 18;
  localparam int SCRATCH_BEATS = 1 << 16;
  localparam int LAYOUTS = 2;
  localparam int PLANES = 9;
  localparam string PLANE_NAME [PLANES] = '{"ref_y", "cap_y", "cap_c", "out_y", "out_c",
                                            "ref_l1", "ref_l2", "cap_l1", "cap_l2"};
  localparam logic [11:0] PLANE_REG [PLANES] = '{REG_REF_Y, REG_CAP_Y, REG_CAP_C, REG_OUT_Y, REG_OUT_C,
                                                 REG_REF_L1, REG_REF_L2, REG_CAP_L1, REG_CAP_L2};
  localparam int P_REF_Y = 0;
  localparam int P_CAP_Y = 1;
  localparam int P_CAP_C = 2;
  localparam int P_OUT_Y = 3;
  localparam int P_OUT_C = 4;
  localparam int P_REF_L1 = 5;
  localparam int P_REF_L2 = 6;
  localparam int P_CAP_L1 = 7;
  localparam int P_CAP_L2 = 8;
  localparam int FLAG_PLANE [6] = '{P_REF_L1, P_REF_L2, P_CAP_L1, P_CAP_L2, P_OUT_Y, P_OUT_C};

  // The clk and hclk edges repeat their relative phase every 909 hclk cycles (2272.5 ns, 2500 clk
  // cycles at 909 ps), so a job started on an hclk edge a multiple of this apart runs identically.
  localparam int PHASE_HCLK = 909;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real  period_ns = 0.909;
  real  clk_high_ns;
  real  clk_low_ns;
  longint clk_cycles = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.337;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  function automatic longint hclk_edge();
    return longint'($rtoi(($realtime - 0.337) / 2.5 + 0.5));
  endfunction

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

  // inputs 50 ps after the bench drives them, as in the locked bench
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

  // bench state
  string       test;
  int          errors = 0;
  logic [255:0] scratch [SCRATCH_BEATS];
  logic [63:0] job_words [12];
  logic [31:0] exp_words [13];
  int          read_latency = 200;
  longint      start_cycle;
  longint      start_edge;
  longint      job_cycles;
  logic [31:0] status;

  // plane layouts: frame size and the base of every plane
  int          layout_width  [LAYOUTS];
  int          layout_height [LAYOUTS];
  logic [31:0] layout_base   [LAYOUTS][PLANES];

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0t %s", $time, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_ahb.errors + u_mem.errors;
    $display("%s: %0d errors (bench %0d, ahb %0d, axi %0d), %0d clk cycles",
             test, total, errors, u_ahb.errors, u_mem.errors, clk_cycles);
    if (total == 0) begin
      $display("PASS %s", test);
      $display("BENCH PASS");
    end else begin
      $display("FAIL %s", test);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 2000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0.0f us of simulated time", limit_us));
    finish_run();
  end

  // AXI monitor at the ports of the block
  // A read burst is outstanding from its AR handshake to the handshake of its RLAST beat. Every ARID 3
  // burst must come from a running warp and lie in_plane that warp's CAP_Y or CAP_C plane.
  int          reads_outstanding = 0;
  int          reads_by_id [4] = '{0, 0, 0, 0};
  bit          warp_running = 0;
  int          warp_layout = 0;
  int          stray_reads = 0;
  int          outside_reads = 0;
  int          irq_rises = 0;
  int          open_at_irq = 0;
  logic        irq_last = 1'b0;

  // handshake times of a reference run, replayed by the trials of result_reset
  localparam int EVENTS = 1 << 16;
  bit          logging = 0;
  bit          replaying = 0;
  longint      event_time [EVENTS];
  int          event_count = 0;
  int          event_index = 0;
  int          departed_at = -1;

  function automatic int plane_stride(int layout, int plane);
    int width;
    width = layout_width[layout];
    if (plane <= P_OUT_C)
      return round32(2 * width) + 32;
    if (plane == P_REF_L1 || plane == P_CAP_L1)
      return round32(width) + 32;
    return round32(width / 2) + 32;
  endfunction

  function automatic int plane_samples(int layout, int plane);
    if (plane <= P_OUT_C)
      return layout_width[layout];
    if (plane == P_REF_L1 || plane == P_CAP_L1)
      return layout_width[layout] / 2;
    return layout_width[layout] / 4;
  endfunction

  function automatic int plane_rows(int layout, int plane);
    if (plane == P_CAP_C || plane == P_OUT_C || plane == P_REF_L1 || plane == P_CAP_L1)
      return layout_height[layout] / 2;
    if (plane == P_REF_L2 || plane == P_CAP_L2)
      return layout_height[layout] / 4;
    return layout_height[layout];
  endfunction

  function automatic int round32(int bytes);
    return (bytes + 31) / 32 * 32;
  endfunction

  // A refill beat must lie in a row of CAP_Y or CAP_C, within the bytes of the frame's width.
  function automatic void check_refill_read(logic [31:0] addr, int len);
    if (!warp_running) begin
      stray_reads++;
      if (stray_reads <= 8)
        fail($sformatf("ARID 3 read at %h, %0d beats, with no warp running", addr, len + 1));
      return;
    end
    for (int beat = 0; beat <= len; beat++) begin
      logic [31:0] beat_addr;
      bit in_plane;
      beat_addr = addr + 32 * beat;
      in_plane = 0;
      for (int plane = P_CAP_Y; plane <= P_CAP_C; plane++) begin
        longint offset;
        offset = longint'(beat_addr) - longint'(layout_base[warp_layout][plane]);
        if (offset >= 0 && offset < longint'(plane_stride(warp_layout, plane)) * plane_rows(warp_layout, plane)
            && offset % plane_stride(warp_layout, plane) < round32(2 * plane_samples(warp_layout, plane)))
          in_plane = 1;
      end
      if (!in_plane) begin
        outside_reads++;
        if (outside_reads <= 8)
          fail($sformatf("ARID 3 read at %h, %0d beats: beat %0d (%s) lies outside CAP_Y and CAP_C",
                         addr, len + 1, beat, plane_place(beat_addr)));
        break;
      end
    end
  endfunction

  // plane and row of an address, for messages
  function automatic string plane_place(logic [31:0] addr);
    int best;
    best = -1;
    for (int plane = 0; plane < PLANES; plane++)
      if (addr >= layout_base[warp_layout][plane]
          && (best < 0 || layout_base[warp_layout][plane] > layout_base[warp_layout][best]))
        best = plane;
    if (best < 0)
      return "below every plane";
    return $sformatf("%s row %0d of %0d", PLANE_NAME[best],
                     (addr - layout_base[warp_layout][best]) / plane_stride(warp_layout, best),
                     plane_rows(warp_layout, best));
  endfunction

  function automatic void log_event();
    longint at;
    at = clk_cycles - start_cycle;
    if (event_index < EVENTS) begin
      if (!replaying)
        event_time[event_index] = at;
      else if (departed_at < 0 && (event_index >= event_count || event_time[event_index] != at))
        departed_at = event_index;
    end
    event_index++;
  endfunction

  always @(posedge clk) begin : axi_monitor
    clk_cycles <= clk_cycles + 1;
    if (rst_n_in !== 1'b1) begin
      reads_outstanding = 0;
      reads_by_id = '{0, 0, 0, 0};
      logging = 0;
    end else begin
      if (irq === 1'b1 && irq_last !== 1'b1) begin
        irq_rises++;
        if (reads_outstanding != 0) begin
          open_at_irq++;
          fail($sformatf("interrupt with %0d read bursts outstanding (ARID 0 to 3: %0d %0d %0d %0d)",
                         reads_outstanding, reads_by_id[0], reads_by_id[1], reads_by_id[2], reads_by_id[3]));
        end
        warp_running = 0;
      end
      if (m_axi_arvalid && m_axi_arready_in) begin
        reads_outstanding++;
        reads_by_id[m_axi_arid]++;
        if (m_axi_arid == 2'd3)
          check_refill_read(m_axi_araddr, int'(m_axi_arlen));
        if (logging)
          log_event();
      end
      if (m_axi_rvalid_in && m_axi_rready && m_axi_rlast_in) begin
        if (reads_by_id[m_axi_rid_in] == 0)
          fail($sformatf("RLAST of ARID %0d with no burst outstanding", m_axi_rid_in));
        else begin
          reads_outstanding--;
          reads_by_id[m_axi_rid_in]--;
        end
        if (logging)
          log_event();
      end
      if (m_axi_bvalid_in && m_axi_bready && logging)
        log_event();
    end
    irq_last = irq;
  end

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

  // resets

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
    wait_core_visible();
  endtask

  task automatic wait_core_visible();
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, data);
      if (!data[7])
        return;
    end
    fail("CORE_RESET still set 20 reads after rst_n was released");
  endtask

  // layouts and planes

  // Planes follow each other with three spare beats and a 0xC0 offset, so that no row starts on 4 KB.
  function automatic int place_layout(int layout, int width, int height, int first_beat);
    int beat;
    layout_width[layout] = width;
    layout_height[layout] = height;
    beat = first_beat;
    for (int plane = 0; plane < PLANES; plane++) begin
      layout_base[layout][plane] = MEM_BASE + 32 * (beat + 6);
      beat += 6 + plane_stride(layout, plane) / 32 * plane_rows(layout, plane) + 3;
    end
    if (beat > MEM_BEATS)
      $fatal(1, "layout %0d of %0d x %0d ends at beat %0d, past the memory", layout, width, height, beat);
    return beat;
  endfunction

  function automatic int plane_beat(int layout, int plane, int row, int beat);
    return int'((layout_base[layout][plane] - MEM_BASE) >> 5) + row * (plane_stride(layout, plane) / 32) + beat;
  endfunction

  function automatic string case_file(string name);
    return {"tests/cases/faults/", name, ".hex"};
  endfunction

  // Bits 15:10 of input samples are filled with a pattern, because the block must ignore them.
  task automatic load_plane(string name, int layout, int plane);
    int beats;
    beats = (plane_samples(layout, plane) + 15) / 16;
    $readmemh(case_file(name), scratch, 0, plane_rows(layout, plane) * beats - 1);
    for (int row = 0; row < plane_rows(layout, plane); row++)
      for (int beat = 0; beat < beats; beat++) begin
        logic [255:0] data;
        data = scratch[row * beats + beat];
        for (int s = 0; s < 16; s++)
          data[16 * s + 10 +: 6] = 6'(row * 7 + beat * 5 + s * 3 + 1);
        u_mem.poke(plane_beat(layout, plane, row, beat), data);
      end
  endtask

  task automatic canary_plane(int layout, int plane);
    for (int row = 0; row < plane_rows(layout, plane); row++)
      for (int beat = 0; beat < plane_stride(layout, plane) / 32; beat++)
        u_mem.poke(plane_beat(layout, plane, row, beat), {16{16'hFC00 | 16'(row)}});
  endtask

  task automatic compare_plane(string name, int layout, int plane, string what);
    int beats;
    int mismatches;
    beats = (plane_samples(layout, plane) + 15) / 16;
    $readmemh(case_file(name), scratch, 0, plane_rows(layout, plane) * beats - 1);
    mismatches = 0;
    for (int row = 0; row < plane_rows(layout, plane); row++)
      for (int beat = 0; beat < beats; beat++) begin
        logic [255:0] got;
        logic [255:0] expected;
        got = u_mem.peek(plane_beat(layout, plane, row, beat));
        expected = scratch[row * beats + beat];
        for (int s = 0; s < 16 && 16 * beat + s < plane_samples(layout, plane); s++)
          if (got[16 * s +: 16] !== expected[16 * s +: 16]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s %s sample (%0d, %0d) is %0d, expected %0d", what, PLANE_NAME[plane],
                             16 * beat + s, row, got[16 * s +: 16], expected[16 * s +: 16]));
          end
      end
    if (mismatches > 8)
      fail($sformatf("%s %s: %0d mismatching samples in all", what, PLANE_NAME[plane], mismatches));
    $display("%s %s: %0d x %0d samples compared, %0d differ", what, PLANE_NAME[plane],
             plane_samples(layout, plane), plane_rows(layout, plane), mismatches);
  endtask

  function automatic void add_region(int layout, int plane, int id, bit write);
    u_mem.add_region(layout_base[layout][plane], plane_stride(layout, plane),
                     round32(2 * plane_samples(layout, plane)), plane_rows(layout, plane), id, write);
  endfunction

  // the planes each job may read and write, by AXI ID
  function automatic void add_regions(int job, int layout);
    if (job == JOB_REF) begin
      add_region(layout, P_REF_Y, 0, 0);
      add_region(layout, P_REF_L1, 0, 1);
      add_region(layout, P_REF_L2, 1, 1);
    end
    if (job == JOB_ANALYZE || job == JOB_ALIGN) begin
      add_region(layout, P_CAP_Y, 0, 0);
      add_region(layout, P_CAP_L1, 1, 0);
      add_region(layout, P_CAP_L2, 1, 0);
      add_region(layout, P_REF_L1, 2, 0);
      add_region(layout, P_REF_L2, 2, 0);
      add_region(layout, P_CAP_L1, 0, 1);
      add_region(layout, P_CAP_L2, 1, 1);
    end
    if (job == JOB_WARP || job == JOB_ALIGN) begin
      add_region(layout, P_CAP_Y, 3, 0);
      add_region(layout, P_CAP_C, 3, 0);
      add_region(layout, P_OUT_Y, 2, 1);
      add_region(layout, P_OUT_C, 3, 1);
    end
  endfunction

  // jobs

  function automatic int job_code();
    return int'(job_words[11][1:0]);
  endfunction

  // settings from the job file, then the layout's bases and strides, and canaries in its outputs
  task automatic program_job(string name, int layout);
    $readmemh(case_file({name, ".job"}), job_words);
    $readmemh(case_file({name, ".exp"}), exp_words);
    if (exp_words[EXP_WIDTH] != layout_width[layout] || exp_words[EXP_HEIGHT] != layout_height[layout])
      $fatal(1, "%s is %0d x %0d, layout %0d is %0d x %0d", name, exp_words[EXP_WIDTH], exp_words[EXP_HEIGHT],
             layout, layout_width[layout], layout_height[layout]);
    for (int i = 0; i < 11; i++)
      reg_write(job_words[i][43:32], job_words[i][31:0]);
    for (int plane = 0; plane < PLANES; plane++)
      reg_write(PLANE_REG[plane], layout_base[layout][plane]);
    reg_write(REG_STRIDE_Y, plane_stride(layout, P_CAP_Y));
    reg_write(REG_STRIDE_L1, plane_stride(layout, P_REF_L1));
    reg_write(REG_STRIDE_L2, plane_stride(layout, P_REF_L2));
    if (job_code() == JOB_REF) begin
      canary_plane(layout, P_REF_L1);
      canary_plane(layout, P_REF_L2);
    end
    if (job_code() == JOB_ANALYZE || job_code() == JOB_ALIGN) begin
      canary_plane(layout, P_CAP_L1);
      canary_plane(layout, P_CAP_L2);
    end
    if (job_code() == JOB_WARP || job_code() == JOB_ALIGN) begin
      canary_plane(layout, P_OUT_Y);
      canary_plane(layout, P_OUT_C);
    end
  endtask

  // START on the next hclk edge; start_cycle and start_edge are taken there
  task automatic start_job(int job, int layout);
    bit error;
    bit aborted;
    @(posedge hclk);
    start_here(job, layout, error, aborted);
    if (error || aborted)
      fail($sformatf("START of job %0d: %s", job, aborted ? "aborted" : "ERROR response"));
  endtask

  // START on this hclk edge
  task automatic start_here(int job, int layout, output bit error, output bit aborted);
    start_cycle = clk_cycles;
    start_edge = hclk_edge();
    if (job == JOB_WARP || job == JOB_ALIGN) begin
      warp_running = 1;
      warp_layout = layout;
    end
    u_ahb.write(REG_CTRL, 32'(job) | IRQ_ENABLE | START, error, aborted);
  endtask

  function automatic longint job_limit();
    longint pixels;
    pixels = longint'(exp_words[EXP_WIDTH]) * exp_words[EXP_HEIGHT];
    return 3 * pixels / 4 + 3000 * exp_words[EXP_POINTS] + 40 * read_latency + 20000;
  endfunction

  task automatic wait_irq(longint limit, output bit seen);
    longint deadline;
    deadline = clk_cycles + limit;
    while (irq !== 1'b1 && clk_cycles < deadline)
      @(posedge clk);
    seen = irq === 1'b1;
    job_cycles = clk_cycles - start_cycle;
  endtask

  // a job that does not end is a failure, and the run ends there
  task automatic wait_irq_ok(string what, longint limit);
    bit seen;
    wait_irq(limit, seen);
    if (!seen) begin
      fail($sformatf("%s: no interrupt %0d cycles after START (BUSY stays 1)", what, limit));
      finish_run();
    end else
      $display("%s: interrupt %0d cycles after START", what, job_cycles);
  endtask

  // Status, model, pixel counts and planes against the model. A job checked after the next job has
  // started still shows its fields, but not DONE.
  task automatic check_job(string name, int layout, bit next_started);
    logic [31:0] mask;
    logic [31:0] pixels;
    mask = exp_words[EXP_MASK] & (next_started ? ~(BUSY | DONE) : '1);
    reg_read(REG_STATUS, status);
    if ((status & mask) !== (exp_words[EXP_STATUS] & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", name, status, exp_words[EXP_STATUS], mask));
    if (!next_started)
      for (int i = 0; i < 4; i++)
        reg_expect(REG_MODEL_S + 12'(4 * i), '1, exp_words[EXP_MODEL + i], {name, " model"});
    reg_read(REG_PYR_PIXELS, pixels);
    if (exp_words[EXP_PYR] != '1 && pixels != exp_words[EXP_PYR])
      fail($sformatf("%s: PYR_PIXELS %0d, expected %0d", name, pixels, exp_words[EXP_PYR]));
    reg_read(REG_WARP_PIXELS, pixels);
    if (exp_words[EXP_WARP] != '1 && pixels != exp_words[EXP_WARP])
      fail($sformatf("%s: WARP_PIXELS %0d, expected %0d", name, pixels, exp_words[EXP_WARP]));
    for (int f = 0; f < 6; f++)
      if (exp_words[EXP_FLAGS][f])
        compare_plane({name, ".", PLANE_NAME[FLAG_PLANE[f]]}, layout, FLAG_PLANE[f], name);
    $display("%s: STATUS %h", name, status);
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ, 32'h1);
    repeat (4) @(posedge clk);
  endtask

  // late_beat: each warp of a chain is programmed while the one before runs and started from its
  // interrupt, at 600 cycles of read latency. The 268-pixel frame ends in a 12-pixel strip.
  task automatic test_late_beat();
    string names [2] = '{"late_first", "late_second"};
    int jobs;
    int beat;
    if (!$value$plusargs("chain=%d", jobs))
      jobs = 4;
    read_latency = 600;
    u_mem.read_latency = 600;
    beat = place_layout(0, 268, 204, 0);
    beat = place_layout(1, 132, 64, beat);
    load_plane("late_wide_y", 0, P_CAP_Y);
    load_plane("late_wide_c", 0, P_CAP_C);
    load_plane("late_narrow_y", 1, P_CAP_Y);
    load_plane("late_narrow_c", 1, P_CAP_C);
    u_mem.clear_regions();
    add_regions(JOB_WARP, 0);
    add_regions(JOB_WARP, 1);
    reset_both();

    program_job(names[0], 0);
    start_job(JOB_WARP, 0);
    for (int job = 1; job < jobs; job++) begin
      int layout;
      int previous;
      layout = job % 2;
      previous = 1 - layout;
      program_job(names[layout], layout);
      $readmemh(case_file({names[previous], ".exp"}), exp_words);
      wait_irq_ok($sformatf("job %0d (%s)", job - 1, names[previous]), job_limit());
      start_job(JOB_WARP, layout);
      check_job(names[previous], previous, 1);
    end
    $readmemh(case_file({names[(jobs - 1) % 2], ".exp"}), exp_words);
    wait_irq_ok($sformatf("job %0d (%s)", jobs - 1, names[(jobs - 1) % 2]), job_limit());
    check_job(names[(jobs - 1) % 2], (jobs - 1) % 2, 0);
    $display("late_beat: %0d warps, %0d interrupts with reads outstanding", jobs, open_at_irq);
  endtask

  // stray_read: a one-strip warp, then REF and ANALYZE of a wider frame at new bases, during which
  // no ARID 3 read may appear
  task automatic test_stray_read();
    int beat;
    beat = place_layout(0, 64, 64, 0);
    beat = place_layout(1, 132, 152, beat);
    load_plane("stray_small_y", 0, P_CAP_Y);
    load_plane("stray_small_c", 0, P_CAP_C);
    load_plane("stray_ref_y", 1, P_REF_Y);
    load_plane("stray_cap_y", 1, P_CAP_Y);
    reset_both();

    program_job("stray_warp", 0);
    u_mem.clear_regions();
    add_regions(JOB_WARP, 0);
    start_job(JOB_WARP, 0);
    wait_irq_ok("stray_warp", job_limit());
    check_job("stray_warp", 0, 0);
    clear_irq();

    program_job("stray_ref", 1);
    u_mem.clear_regions();
    add_regions(JOB_REF, 1);
    start_job(JOB_REF, 1);
    wait_irq_ok("stray_ref", job_limit());
    check_job("stray_ref", 1, 0);
    clear_irq();

    program_job("stray_analyze", 1);
    u_mem.clear_regions();
    add_regions(JOB_ANALYZE, 1);
    start_job(JOB_ANALYZE, 1);
    wait_irq_ok("stray_analyze", job_limit());
    check_job("stray_analyze", 1, 0);
    clear_irq();

    repeat (2000) @(posedge clk);
    $display("stray_read: %0d ARID 3 reads with no warp running", stray_reads);
  endtask

  // tall_frame: a 132 x 4096 identity warp must end within 2 cycles a pixel and read in_plane its planes
  task automatic test_tall_frame();
    int beat;
    longint limit;
    read_latency = 40;
    u_mem.read_latency = 40;
    beat = place_layout(0, 132, 4096, 0);
    load_plane("tall_y", 0, P_CAP_Y);
    load_plane("tall_c", 0, P_CAP_C);
    u_mem.clear_regions();
    add_regions(JOB_WARP, 0);
    reset_both();

    program_job("tall_warp", 0);
    limit = longint'(exp_words[EXP_WIDTH]) * exp_words[EXP_HEIGHT] / 2 + 40 * read_latency + 20000;
    start_job(JOB_WARP, 0);
    wait_irq_ok("tall_warp", limit);
    check_job("tall_warp", 0, 0);
    $display("tall_frame: %0d reads outside CAP_Y and CAP_C", outside_reads);
  endtask

  // result_reset: rst_n for 32 clk cycles from each hclk cycle around the interrupt of a fitted
  // ANALYZE; the result must then be recorded whole or not at all.
  task automatic program_result_job();
    program_job("result_analyze", 0);
    for (int i = 0; i < 4; i++)
      reg_write(REG_MODEL_S + 12'(4 * i), i == 0 ? 32'h0100_0000 : 32'h0);
  endtask

  // the same START edge modulo the clock phase period, and the same memory state
  task automatic start_aligned(longint reference_edge, logic [31:0] memory_state);
    bit error;
    bit aborted;
    do
      @(posedge hclk);
    while ((hclk_edge() - reference_edge) % PHASE_HCLK != 0);
    u_mem.random_state = memory_state;
    event_index = 0;
    departed_at = -1;
    logging = 1;
    start_here(JOB_ANALYZE, 0, error, aborted);
    if (error || aborted)
      fail($sformatf("START of result_analyze: %s", aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic test_result_reset();
    int beat;
    int first;
    int last;
    int recorded;
    longint reference_edge;
    longint irq_edge;
    logic [31:0] memory_state;
    logic [31:0] fitted [4];
    logic [31:0] model [4];
    if (!$value$plusargs("first=%d", first))
      first = -12;
    if (!$value$plusargs("last=%d", last))
      last = 4;
    beat = place_layout(0, 256, 128, 0);
    load_plane("result_ref_l1", 0, P_REF_L1);
    load_plane("result_ref_l2", 0, P_REF_L2);
    load_plane("result_cap_y", 0, P_CAP_Y);
    u_mem.clear_regions();
    add_regions(JOB_ANALYZE, 0);

    // undisturbed reference run
    reset_both();
    program_result_job();
    memory_state = u_mem.random_state;
    reference_edge = hclk_edge() + 1;
    replaying = 0;
    start_aligned(reference_edge, memory_state);
    while (irq !== 1'b1)
      @(posedge hclk);
    irq_edge = hclk_edge() - reference_edge;
    logging = 0;
    event_count = event_index;
    $display("result_analyze: interrupt seen on hclk edge %0d after START, %0d AXI handshakes",
             irq_edge, event_count);
    check_job("result_analyze", 0, 0);
    for (int i = 0; i < 4; i++)
      fitted[i] = exp_words[EXP_MODEL + i];
    if (fitted[0] == 32'h0100_0000 && fitted[1] == 0 && fitted[2] == 0 && fitted[3] == 0)
      $fatal(1, "the fitted model of result_analyze equals the configured one");

    // one trial per reset edge
    replaying = 1;
    recorded = 0;
    for (int offset = first; offset <= last; offset++) begin
      longint reset_edge;
      bit irq_early;
      reset_both();
      program_result_job();
      start_aligned(reference_edge, memory_state);
      reset_edge = start_edge + irq_edge + offset;
      irq_early = 0;
      while (hclk_edge() < reset_edge) begin
        @(posedge hclk);
        if (irq === 1'b1 && hclk_edge() < start_edge + irq_edge)
          irq_early = 1;
      end
      if (offset >= 0 && irq !== 1'b1)
        fail($sformatf("offset %0d: no interrupt on hclk edge %0d, as in the reference run", offset, irq_edge));
      if (irq_early)
        fail($sformatf("offset %0d: interrupt before hclk edge %0d of the reference run", offset, irq_edge));
      #0.2;
      rst_n = 1'b0;
      logging = 0;
      if (departed_at >= 0)
        fail($sformatf("offset %0d: AXI handshake %0d departs from the reference run", offset, departed_at));
      repeat (32) @(posedge clk);
      rst_n <= 1'b1;
      wait_core_visible();

      reg_read(REG_STATUS, status);
      for (int i = 0; i < 4; i++)
        reg_read(REG_MODEL_S + 12'(4 * i), model[i]);
      if (status[1]) begin
        recorded++;
        if ((status & exp_words[EXP_MASK]) !== (exp_words[EXP_STATUS] & exp_words[EXP_MASK]))
          fail($sformatf("offset %0d: STATUS %h, expected %h under mask %h", offset, status,
                         exp_words[EXP_STATUS], exp_words[EXP_MASK]));
        if (model[0] !== fitted[0] || model[1] !== fitted[1] || model[2] !== fitted[2] || model[3] !== fitted[3])
          fail($sformatf("offset %0d: result recorded (STATUS %h) with MODEL %h %h %h %h, fitted %h %h %h %h",
                         offset, status, model[0], model[1], model[2], model[3],
                         fitted[0], fitted[1], fitted[2], fitted[3]));
      end else begin
        if ((status & exp_words[EXP_MASK]) !== 0)
          fail($sformatf("offset %0d: no DONE, but STATUS %h differs from the state before the job", offset, status));
        if (model[0] !== 32'h0100_0000 || model[1] !== 0 || model[2] !== 0 || model[3] !== 0)
          fail($sformatf("offset %0d: no result recorded (STATUS %h), but MODEL %h %h %h %h", offset, status,
                         model[0], model[1], model[2], model[3]));
      end
      $display("offset %0d: STATUS %h, MODEL %h %h %h %h", offset, status, model[0], model[1], model[2], model[3]);
    end
    $display("result_reset: %0d of %0d resets left the result recorded", recorded, last - first + 1);
    if (recorded == 0 || recorded == last - first + 1)
      fail("the reset window does not reach both sides of the result's return");
  endtask

  // main
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "late_beat";
    $display("test %s, clk period %0.3f ns", test, period_ns);
    for (int beat = 0; beat < MEM_BEATS; beat++)
      u_mem.poke(beat, {16{16'hFD5A}});
    case (test)
      "late_beat":    test_late_beat();
      "stray_read":   test_stray_read();
      "tall_frame":   test_tall_frame();
      "result_reset": test_result_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
