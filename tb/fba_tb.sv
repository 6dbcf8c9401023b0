`timescale 1ns/1ps
// Top-level testbench of the focus-bracket alignment block
module fba_tb;

  // registers
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ          = 12'h00C;
  localparam logic [11:0] REG_FRAME        = 12'h010;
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
  localparam logic [11:0] REG_PYR_CYCLES   = 12'h074;
  localparam logic [11:0] REG_MATCH_CYCLES = 12'h078;
  localparam logic [11:0] REG_FIT_CYCLES   = 12'h07C;
  localparam logic [11:0] REG_WARP_PIXELS  = 12'h080;
  localparam logic [11:0] REG_WARP_CYCLES  = 12'h084;

  localparam logic [31:0] ID_VALUE  = 32'h4642_4101;
  localparam logic [31:0] START     = 32'h8000_0000;
  localparam logic [31:0] IRQ_ENABLE = 32'h0000_0100;

  localparam logic [31:0] BUSY        = 32'h01;
  localparam logic [31:0] DONE        = 32'h02;
  localparam logic [31:0] RANGE_ERROR = 32'h20;
  localparam logic [31:0] AXI_ERROR   = 32'h40;
  localparam logic [31:0] CORE_RESET  = 32'h80;

  localparam int JOB_REF     = 0;
  localparam int JOB_ANALYZE = 1;
  localparam int JOB_WARP    = 2;
  localparam int JOB_ALIGN   = 3;

  // expected-file words and flags
  localparam int EXP_STATUS  = 0;
  localparam int EXP_MASK    = 1;
  localparam int EXP_MODEL   = 2;
  localparam int EXP_PYR     = 6;
  localparam int EXP_WARP    = 7;
  localparam int EXP_FLAGS   = 8;
  localparam int EXP_WIDTH   = 9;
  localparam int EXP_HEIGHT  = 10;
  localparam int EXP_POINTS  = 11;
  localparam int EXP_STRIPS  = 12;
  localparam int NO_OUTPUT   = 1 << 8;
  localparam int NO_TRAFFIC  = 1 << 9;

  // candidate offsets per cycle of the block, for the cycle count per grid point
  localparam int CANDIDATES = 8;
  localparam int copy_reads [3] = '{44, 43, 43};

  // memory and plane slots; bases avoid 4 KB alignment on purpose
  localparam logic [31:0] MEM_BASE = 32'h6000_0000;
  localparam int MEM_BEATS = 32768;
  localparam int PLANES = 9;
  localparam string PLANE_NAME [PLANES] = '{"ref_y", "cap_y", "cap_c", "out_y", "out_c",
                                            "ref_l1", "ref_l2", "cap_l1", "cap_l2"};
  localparam int PLANE_SLOT [PLANES] = '{'h000C0, 'h24040, 'h48020, 'h5A0E0, 'h7E060,
                                         'h90100, 'h9A0A0, 'h9D020, 'hA7160};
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

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit   clk_stopped = 1'b0;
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
      if (!clk_stopped)
        clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // hclk starts at an odd phase; 2.5 ns is no multiple of the core period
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

  // Inputs reach the block 50 ps after the bench drives them, as from a real flop, so that
  // flops behind the block's clock gates never see a value that changed on their own edge.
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

  // AXI valids and readies at the release of rst_n
  // The func constraints check no setup from rst_n to these ports, which is safe only while the flop that each
  // one ANDs with rst_n is 0 in the cycle in which rst_n rises. Once rst_n is high a port shows its flop, so
  // the edge that ends that cycle samples the five flops through the ports. The check is a plain block and no
  // concurrent assertion, because simulators that leave assertions off by default would drop it unnoticed.
  logic [4:0] axi_handshake;
  logic       rst_n_last;
  assign axi_handshake = {m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready};

  always @(posedge clk) begin : axi_release_low
    if (rst_n_in === 1'b1 && rst_n_last === 1'b0 && axi_handshake !== '0)
      fail($sformatf("axi_release_low: ARVALID RREADY AWVALID WVALID BREADY = %b in the cycle rst_n rose",
                     axi_handshake));
    rst_n_last = rst_n_in;
  end

  // bench state
  string       test;
  int          errors = 0;
  logic [31:0] random_state = 32'h2545_F491;
  logic [255:0] scratch [4096];
  logic [63:0] job_words [12];
  logic [31:0] exp_words [13];
  int          width;
  int          height;
  int          stride_y;
  int          stride_l1;
  int          stride_l2;
  int          read_latency = 200;
  longint      start_cycle;
  longint      job_cycles;
  bit          done_expected = 0;

  // figures of the last job
  logic [31:0] status;
  logic [31:0] pyr_pixels;
  logic [31:0] pyr_cycles;
  logic [31:0] match_cycles;
  logic [31:0] fit_cycles;
  logic [31:0] warp_pixels;
  logic [31:0] warp_cycles;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0t %s", $time, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_ahb.errors + u_mem.errors;
    $display("%s: %0d errors (bench %0d, ahb %0d, axi %0d), %0d clk cycles",
             test, total, errors, u_ahb.errors, u_mem.errors, clk_cycles);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0.0f us of simulated time", limit_us));
    finish_run();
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

  // plane layout: rows padded to a beat, plus one beat, so rows do not sit on 4 KB boundaries

  function automatic int round32(int bytes);
    return (bytes + 31) / 32 * 32;
  endfunction

  function automatic void set_layout(int frame_width, int frame_height);
    width = frame_width;
    height = frame_height;
    stride_y = round32(2 * width) + 32;
    stride_l1 = round32(width) + 32;
    stride_l2 = round32(width / 2) + 32;
  endfunction

  function automatic logic [31:0] plane_base(int plane);
    return MEM_BASE + PLANE_SLOT[plane];
  endfunction

  function automatic int plane_stride(int plane);
    if (plane <= P_OUT_C)
      return stride_y;
    if (plane == P_REF_L1 || plane == P_CAP_L1)
      return stride_l1;
    return stride_l2;
  endfunction

  function automatic int plane_samples(int plane);
    if (plane <= P_OUT_C)
      return width;
    if (plane == P_REF_L1 || plane == P_CAP_L1)
      return width / 2;
    return width / 4;
  endfunction

  function automatic int plane_rows(int plane);
    if (plane == P_CAP_C || plane == P_OUT_C || plane == P_REF_L1 || plane == P_CAP_L1)
      return height / 2;
    if (plane == P_REF_L2 || plane == P_CAP_L2)
      return height / 4;
    return height;
  endfunction

  function automatic int plane_beat(int plane, int row, int beat);
    return int'((plane_base(plane) - MEM_BASE) >> 5) + row * (plane_stride(plane) / 32) + beat;
  endfunction

  task automatic program_layout();
    for (int p = 0; p < PLANES; p++)
      reg_write(PLANE_REG[p], plane_base(p));
    reg_write(REG_STRIDE_Y, stride_y);
    reg_write(REG_STRIDE_L1, stride_l1);
    reg_write(REG_STRIDE_L2, stride_l2);
  endtask

  // Bits 15:10 of input samples are filled with noise, because the block must ignore them.
  task automatic load_plane(string file, int plane, bit garble);
    int beats;
    beats = (plane_samples(plane) + 15) / 16;
    $readmemh(file, scratch, 0, plane_rows(plane) * beats - 1);
    for (int row = 0; row < plane_rows(plane); row++) begin
      for (int beat = 0; beat < beats; beat++) begin
        logic [255:0] data;
        data = scratch[row * beats + beat];
        if (garble) begin
          logic [31:0] noise;
          for (int s = 0; s < 16; s++) begin
            noise = next_random();
            data[16 * s + 10 +: 6] = noise[5:0];
          end
        end
        u_mem.poke(plane_beat(plane, row, beat), data);
      end
    end
  endtask

  // unwritten samples then differ from any result, bits 15:10 included
  task automatic canary_plane(int plane);
    for (int row = 0; row < plane_rows(plane); row++)
      for (int beat = 0; beat < plane_stride(plane) / 32; beat++)
        u_mem.poke(plane_beat(plane, row, beat), {16{16'hFC00 | 16'(row)}});
  endtask

  task automatic fill_memory();
    for (int beat = 0; beat < MEM_BEATS; beat++)
      u_mem.poke(beat, {16{16'hFD5A}});
  endtask

  task automatic compare_plane(string file, int plane, string what);
    int beats;
    int mismatches;
    beats = (plane_samples(plane) + 15) / 16;
    $readmemh(file, scratch, 0, plane_rows(plane) * beats - 1);
    mismatches = 0;
    for (int row = 0; row < plane_rows(plane); row++) begin
      for (int beat = 0; beat < beats; beat++) begin
        logic [255:0] got;
        logic [255:0] expected;
        got = u_mem.peek(plane_beat(plane, row, beat));
        expected = scratch[row * beats + beat];
        for (int s = 0; s < 16 && 16 * beat + s < plane_samples(plane); s++) begin
          if (got[16 * s +: 16] !== expected[16 * s +: 16]) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s %s sample (%0d, %0d) is %h, expected %h", what, PLANE_NAME[plane],
                             16 * beat + s, row, got[16 * s +: 16], expected[16 * s +: 16]));
          end
        end
      end
    end
    if (mismatches > 8)
      fail($sformatf("%s %s: %0d mismatching samples in all", what, PLANE_NAME[plane], mismatches));
    $display("%s %s: %0d x %0d samples compared, %0d differ", what, PLANE_NAME[plane],
             plane_samples(plane), plane_rows(plane), mismatches);
  endtask

  // the planes each job may read and write, by AXI ID
  task automatic set_regions(int job);
    u_mem.clear_regions();
    if (job == JOB_REF) begin
      add_region(P_REF_Y, 0, 0);
      add_region(P_REF_L1, 0, 1);
      add_region(P_REF_L2, 1, 1);
    end
    if (job == JOB_ANALYZE || job == JOB_ALIGN) begin
      add_region(P_CAP_Y, 0, 0);
      add_region(P_CAP_L1, 1, 0);
      add_region(P_CAP_L2, 1, 0);
      add_region(P_REF_L1, 2, 0);
      add_region(P_REF_L2, 2, 0);
      add_region(P_CAP_L1, 0, 1);
      add_region(P_CAP_L2, 1, 1);
    end
    if (job == JOB_WARP || job == JOB_ALIGN) begin
      add_region(P_CAP_Y, 3, 0);
      add_region(P_CAP_C, 3, 0);
      add_region(P_OUT_Y, 2, 1);
      add_region(P_OUT_C, 3, 1);
    end
  endtask

  function automatic void add_region(int plane, int id, bit write);
    u_mem.add_region(plane_base(plane), plane_stride(plane), round32(2 * plane_samples(plane)),
                     plane_rows(plane), id, write);
  endfunction

  // jobs

  function automatic string case_file(string folder, string name);
    return {"tests/cases/", folder, "/", name, ".hex"};
  endfunction

  function automatic int job_code();
    return int'(job_words[11][1:0]);
  endfunction

  // settings from the job file, then bases and strides, regions and canaries
  task automatic prepare_job(string folder, string name);
    $readmemh(case_file(folder, {name, ".job"}), job_words);
    $readmemh(case_file(folder, {name, ".exp"}), exp_words);
    set_layout(exp_words[EXP_WIDTH], exp_words[EXP_HEIGHT]);
    for (int i = 0; i < 11; i++)
      reg_write(job_words[i][43:32], job_words[i][31:0]);
    program_layout();
    set_regions(job_code());
    if (job_code() == JOB_REF) begin
      canary_plane(P_REF_L1);
      canary_plane(P_REF_L2);
    end
    if (job_code() == JOB_ANALYZE || job_code() == JOB_ALIGN) begin
      canary_plane(P_CAP_L1);
      canary_plane(P_CAP_L2);
    end
    if (job_code() == JOB_WARP || job_code() == JOB_ALIGN) begin
      canary_plane(P_OUT_Y);
      canary_plane(P_OUT_C);
    end
    u_mem.clear_counts();
  endtask

  function automatic logic [31:0] ctrl_value(bit irq_enable);
    return {30'd0, job_words[11][1:0]} | (irq_enable ? IRQ_ENABLE : 0);
  endfunction

  // START and its response; start_cycle is taken at the address phase
  task automatic start_job(bit irq_enable, output bit error, output bit aborted);
    @(posedge hclk);
    start_cycle = clk_cycles;
    u_ahb.write(REG_CTRL, ctrl_value(irq_enable) | START, error, aborted);
  endtask

  task automatic start_job_ok(bit irq_enable);
    bit error;
    bit aborted;
    start_job(irq_enable, error, aborted);
    if (error || aborted)
      fail($sformatf("START of job %0d: %s", job_code(), aborted ? "aborted" : "ERROR response"));
    else
      done_expected = 0;
  endtask

  function automatic int job_limit();
    int pixels;
    pixels = exp_words[EXP_WIDTH] * exp_words[EXP_HEIGHT];
    return 3 * pixels / 4 * (job_code() == JOB_ALIGN ? 2 : 1) + 3000 * exp_words[EXP_POINTS]
           + 40 * read_latency + 20000;
  endfunction

  task automatic wait_irq(int limit, output bit seen);
    longint deadline;
    deadline = clk_cycles + limit;
    while (!irq && clk_cycles < deadline)
      @(posedge clk);
    seen = irq;
    job_cycles = clk_cycles - start_cycle;
  endtask

  task automatic wait_irq_ok();
    bit seen;
    wait_irq(job_limit(), seen);
    if (!seen) begin
      fail($sformatf("no interrupt %0d cycles after START of job %0d", job_limit(), job_code()));
      finish_run();
    end
    if (u_mem.reads_outstanding != 0)
      fail($sformatf("interrupt with %0d read bursts outstanding", u_mem.reads_outstanding));
    if (u_mem.writes_outstanding != 0)
      fail($sformatf("interrupt with %0d write bursts outstanding", u_mem.writes_outstanding));
  endtask

  task automatic read_figures();
    reg_read(REG_PYR_PIXELS, pyr_pixels);
    reg_read(REG_PYR_CYCLES, pyr_cycles);
    reg_read(REG_MATCH_CYCLES, match_cycles);
    reg_read(REG_FIT_CYCLES, fit_cycles);
    reg_read(REG_WARP_PIXELS, warp_pixels);
    reg_read(REG_WARP_CYCLES, warp_cycles);
  endtask

  // irq falls within four clk cycles, and IRQ reads 0 two hclk cycles after the write
  task automatic clear_irq();
    reg_expect(REG_IRQ, 32'h1, {31'd0, irq}, "IRQ before clearing");
    reg_write(REG_IRQ, 32'h1);
    repeat (4) @(posedge clk);
    #0.01;
    if (irq)
      fail("irq still high four cycles after IRQ was cleared");
    repeat (2) @(posedge hclk);
    reg_expect(REG_IRQ, 32'h1, 32'h0, "IRQ after clearing");
  endtask

  // status, model, figures and planes against the model's expected results
  task automatic check_job(string folder, string name, bit check_model);
    string what;
    what = {folder, "/", name};
    reg_read(REG_STATUS, status);
    if ((status & exp_words[EXP_MASK]) !== (exp_words[EXP_STATUS] & exp_words[EXP_MASK]))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status,
                     exp_words[EXP_STATUS], exp_words[EXP_MASK]));
    if (check_model)
      for (int i = 0; i < 4; i++)
        reg_expect(REG_MODEL_S + 12'(4 * i), '1, exp_words[EXP_MODEL + i], {what, " model"});
    read_figures();
    if (exp_words[EXP_PYR] != '1 && pyr_pixels != exp_words[EXP_PYR])
      fail($sformatf("%s: PYR_PIXELS %0d, expected %0d", what, pyr_pixels, exp_words[EXP_PYR]));
    if (exp_words[EXP_WARP] != '1 && warp_pixels != exp_words[EXP_WARP])
      fail($sformatf("%s: WARP_PIXELS %0d, expected %0d", what, warp_pixels, exp_words[EXP_WARP]));
    for (int f = 0; f < 6; f++)
      if (exp_words[EXP_FLAGS][f])
        compare_plane(case_file(folder, {name, ".", PLANE_NAME[FLAG_PLANE[f]]}), FLAG_PLANE[f], what);
    if ((exp_words[EXP_FLAGS] & NO_OUTPUT) && (u_mem.w_beats_by_id[2] != 0 || u_mem.w_beats_by_id[3] != 0))
      fail($sformatf("%s: %0d output beats written by a job that must not warp", what,
                     u_mem.w_beats_by_id[2] + u_mem.w_beats_by_id[3]));
    if ((exp_words[EXP_FLAGS] & NO_TRAFFIC) && (u_mem.ar_count != 0 || u_mem.aw_count != 0))
      fail($sformatf("%s: %0d reads and %0d writes by a refused warp", what, u_mem.ar_count, u_mem.aw_count));
    done_expected = 1;
    $display("%s: job %0d, STATUS %h, %0d cycles from START to irq", what, job_code(), status, job_cycles);
  endtask

  task automatic run_job(string folder, string name);
    prepare_job(folder, name);
    start_job_ok(1);
    reg_read(REG_STATUS, status);
    if (status[1:0] == 2'b00 || status[1:0] == 2'b11)
      fail($sformatf("STATUS %h after START: neither BUSY nor DONE alone", status));
    wait_irq_ok();
    check_job(folder, name, 1);
    clear_irq();
  endtask


  // throughput

  function automatic real rate(logic [31:0] pixels, logic [31:0] cycles);
    return cycles == 0 ? 0.0 : real'(pixels) / real'(cycles);
  endfunction

  // four decimals, rounded down, so that 3.99996 never prints as 4.0000
  function automatic real truncated(real value);
    return $floor(value * 10000.0) / 10000.0;
  endfunction

  task automatic check_rate(string pass, logic [31:0] pixels, logic [31:0] cycles);
    $display("%s: %0d pixels in %0d cycles, %0.4f px/cycle", pass, pixels, cycles, truncated(rate(pixels, cycles)));
    if (cycles == 0 || pixels < 4 * cycles)
      fail($sformatf("%s below 4.0 px/cycle", pass));
  endtask

  // matching engine: a pass reading w words a row over s steps
  function automatic int pass_cycles(int words, int steps);
    return 16 * words + 16 * steps + 1 + words + (steps > 16 ? words : 0);
  endfunction

  // mean cycles a grid point: coarse task (its block copy of 44, 43, 43 reads in turn overlaps
  // the first ring fill), fine task (43, 44, 43 block reads in turn), an idle cycle after each
  function automatic real point_cycles();
    int coarse;
    int fine;
    int first_words;
    real copy_excess;
    coarse = 0;
    first_words = 0;
    for (int offset = 0; offset < 32; offset += CANDIDATES) begin
      int last;
      last = offset + CANDIDATES + 14 < 46 ? offset + CANDIDATES + 14 : 46;
      if (offset == 0)
        first_words = last / 12 - offset / 12 + 1;
      coarse += pass_cycles(last / 12 - offset / 12 + 1, 32);
    end
    copy_excess = 0.0;
    foreach (copy_reads[slot])
      if (copy_reads[slot] > 16 * first_words)
        copy_excess += real'(copy_reads[slot] - 16 * first_words) / 3.0;
    fine = 35;
    for (int offset = 0; offset < 9; offset += CANDIDATES)
      fine += pass_cycles(2, 9);
    return real'(coarse) + copy_excess + real'(fine) + 130.0 / 3.0 + 2.0;
  endfunction

  // workload: REF, then ALIGN of the 256x256 capture at 200 cycles of read latency
  task automatic test_workload();
    real pass1;
    real pass2;
    real per_point;
    real projected;
    longint limit;
    int points;

    set_layout(256, 256);
    load_plane(case_file("workload", "ref_y"), P_REF_Y, 1);
    load_plane(case_file("workload", "cap_y"), P_CAP_Y, 1);
    load_plane(case_file("workload", "cap_c"), P_CAP_C, 1);
    reset_both();

    run_job("workload", "ref");
    check_rate("reference pass 1", pyr_pixels, pyr_cycles);
    run_job("workload", "align");
    check_rate("pass 1", pyr_pixels, pyr_cycles);
    check_rate("pass 2", warp_pixels, warp_cycles);

    // Matching must take the engine's cycles a point, plus 110 cycles for the first loads
    // and the last point, within 1%. A coarse window may still be loading when the fine
    // search before it ends, so each point may also wait up to one read latency.
    points = exp_words[EXP_POINTS];
    per_point = real'(match_cycles) / points;
    limit = longint'($ceil((points * (point_cycles() + read_latency) + 110) * 1.01));
    $display("matching: %0d cycles for %0d points, %0.1f a point; engine %0.1f a point, limit %0d in all",
             match_cycles, points, per_point, point_cycles(), limit);
    if (match_cycles < points * point_cycles() || match_cycles > limit)
      fail($sformatf("matching took %0d cycles, expected %0.0f to %0d", match_cycles, points * point_cycles(), limit));

    // 12 MP projection: pyramid strips x 3000 rows at the pass-1 rate, a 12 x 9 grid,
    // the fit as measured, and 12,000,000 pixels at the pass-2 rate
    pass1 = rate(pyr_pixels, pyr_cycles);
    pass2 = rate(warp_pixels, warp_cycles);
    if (pass1 > 0.0 && pass2 > 0.0)
      projected = $ceil(real'(exp_words[EXP_STRIPS]) * 3000.0 / pass1 + 108.0 * per_point
                        + real'(fit_cycles) + 12000000.0 / pass2);
    else
      projected = 0.0;

    $display("FIGURE pass1_px_per_cycle %0.4f", truncated(pass1));
    $display("FIGURE pass2_px_per_cycle %0.4f", truncated(pass2));
    $display("FIGURE match_cycles_per_point %0.1f", per_point);
    $display("FIGURE projected_12mp_cycles %0d", longint'(projected));
    $display("FIGURE cycles %0d", job_cycles);
    if (projected == 0.0 || projected > 7000000.0)
      fail($sformatf("projected 12 MP cycles %0.0f over 7,000,000", projected));
  endtask

  // R3, R4: 600 cycles of read latency and a quarter of AW and W cycles stalled
  task automatic test_stress();
    read_latency = 600;
    u_mem.read_latency = 600;
    u_mem.aw_stall_pct = 25;
    u_mem.w_stall_pct = 25;
    set_layout(256, 256);
    load_plane(case_file("workload", "ref_y"), P_REF_Y, 1);
    load_plane(case_file("workload", "cap_y"), P_CAP_Y, 1);
    load_plane(case_file("workload", "cap_c"), P_CAP_C, 1);
    reset_both();

    run_job("workload", "ref");
    check_rate("pass 1 under stalls", pyr_pixels, pyr_cycles);
    run_job("workload", "warp");
    check_rate("pass 2 under stalls", warp_pixels, warp_cycles);
  endtask

  // R1: the model at both ends of the supported range, then models just outside it
  task automatic test_warp_range();
    set_layout(256, 128);
    load_plane(case_file("wide", "cap_y"), P_CAP_Y, 1);
    load_plane(case_file("wide", "cap_c"), P_CAP_C, 1);
    reset_both();

    run_job("wide", "warp_high");
    check_rate("pass 2 at s, k maximum", warp_pixels, warp_cycles);
    run_job("wide", "warp_low");
    check_rate("pass 2 at s, k, tx minimum", warp_pixels, warp_cycles);
    run_job("wide", "range_s");
    run_job("wide", "range_k");
    run_job("wide", "range_tx");
    run_job("wide", "range_ty");
    run_job("wide", "range_norm");
  endtask

  // R5: planes that end inside a beat; AXI error responses; a job without the interrupt
  task automatic test_odd_sizes();
    bit seen;
    reset_both();

    set_layout(100, 68);
    load_plane(case_file("odd", "a_ref_y"), P_REF_Y, 1);
    run_job("odd", "ref_a");
    load_plane(case_file("odd", "a_cap_y"), P_CAP_Y, 1);
    load_plane(case_file("odd", "a_cap_c"), P_CAP_C, 1);
    run_job("odd", "warp_a");

    set_layout(68, 76);
    load_plane(case_file("odd", "b_ref_y"), P_REF_Y, 1);
    run_job("odd", "ref_b");

    // an error response ends the job normally and sets AXI_ERROR
    u_mem.read_error_burst = 3;
    prepare_job("odd", "ref_b");
    start_job_ok(1);
    wait_irq_ok();
    reg_expect(REG_STATUS, BUSY | DONE | AXI_ERROR, DONE | AXI_ERROR, "read error response");
    clear_irq();
    u_mem.read_error_burst = 0;
    u_mem.write_error_burst = 2;
    prepare_job("odd", "ref_b");
    start_job_ok(1);
    wait_irq_ok();
    reg_expect(REG_STATUS, BUSY | DONE | AXI_ERROR, DONE | AXI_ERROR, "write error response");
    clear_irq();
    u_mem.write_error_burst = 0;

    // AXI_ERROR stays in every result until rst_n
    run_job_status("odd", "ref_b", AXI_ERROR);
    pulse_core_reset(32);
    wait_core_visible();

    // without IRQ_ENABLE the job is polled and irq stays low
    set_layout(100, 68);
    load_plane(case_file("odd", "a_ref_y"), P_REF_Y, 1);
    prepare_job("odd", "ref_a");
    start_job_ok(0);
    reg_expect(REG_STATUS, BUSY | DONE, BUSY, "STATUS after START");
    seen = 0;
    for (int poll = 0; poll < 400 && !seen; poll++) begin
      reg_read(REG_STATUS, status);
      seen = status[1];
      if (irq)
        fail("irq raised by a job started without IRQ_ENABLE");
    end
    if (!seen)
      fail("polled job never reached DONE");
    reg_expect(REG_IRQ, 32'h1, 32'h0, "IRQ after a polled job");
    check_job("odd", "ref_a", 1);
    clear_irq();
  endtask

  // R8: fit failures end ALIGN without a warp and leave the model registers
  task automatic test_fit_fail();
    bit error;
    bit aborted;
    set_layout(128, 128);
    load_plane(case_file("small", "ref_l1"), P_REF_L1, 1);
    load_plane(case_file("small", "ref_l2"), P_REF_L2, 1);
    load_plane(case_file("small", "cap_y"), P_CAP_Y, 1);
    load_plane(case_file("small", "cap_c"), P_CAP_C, 1);
    reset_both();

    // a second START while busy ends with ERROR and leaves the job alone
    prepare_job("small", "zero");
    start_job_ok(1);
    reg_expect(REG_STATUS, BUSY | DONE, BUSY, "STATUS after START");
    start_job(1, error, aborted);
    if (!error || aborted)
      fail("START while busy did not end with ERROR");
    wait_irq_ok();
    check_job("small", "zero", 1);
    clear_irq();

    run_job("small", "one");
    run_job("small", "radius");
    load_plane(case_file("small", "scale_y"), P_CAP_Y, 1);
    run_job("small", "scale");

    // The capture is 160 levels brighter than its reference, so most winning differences have
    // bit 7 set, and SAD_THRESHOLD equals the sixth best SAD. Five points are valid and the
    // fit fails for too few of six, and one more makes it fit, so both results depend on
    // the exact SAD of that point and on the SADs next to it.
    load_plane(case_file("bright", "ref_l1"), P_REF_L1, 1);
    load_plane(case_file("bright", "ref_l2"), P_REF_L2, 1);
    load_plane(case_file("bright", "cap_y"), P_CAP_Y, 1);
    run_job("bright", "few");
    run_job("bright", "fit");
  endtask

  // R9: grid points on the plane's edges and a coarse vector of -15 there
  task automatic test_border();
    set_layout(128, 128);
    load_plane(case_file("small", "ref_l1"), P_REF_L1, 1);
    load_plane(case_file("small", "ref_l2"), P_REF_L2, 1);
    load_plane(case_file("small", "shift_y"), P_CAP_Y, 1);
    load_plane(case_file("small", "shift_c"), P_CAP_C, 1);
    reset_both();
    run_job("small", "border");
  endtask

  // R10: rst_n in the middle of a fit, then the same job again
  task automatic test_fit_reset();
    longint total;
    longint at;
    set_layout(128, 128);
    load_plane(case_file("small", "ref_l1"), P_REF_L1, 1);
    load_plane(case_file("small", "ref_l2"), P_REF_L2, 1);
    load_plane(case_file("small", "cap_y"), P_CAP_Y, 1);
    load_plane(case_file("small", "cap_c"), P_CAP_C, 1);
    reset_both();

    run_job("small", "analyze");
    total = job_cycles;
    at = total - (fit_cycles > 4 ? fit_cycles / 2 : 2);
    $display("fit of %0d cycles ends at cycle %0d; reset at cycle %0d", fit_cycles, total, at);

    prepare_job("small", "analyze");
    for (int i = 0; i < 4; i++)
      reg_write(REG_MODEL_S + 12'(4 * i), 32'h0100_0000 * (i == 0));
    start_job_ok(1);
    while (clk_cycles < start_cycle + at && !irq)
      @(posedge clk);
    if (irq)
      fail("interrupt before the planned reset");
    pulse_core_reset(32);
    expect_aborted();
    reg_expect(REG_MODEL_S, '1, 32'h0100_0000, "MODEL_S after a reset in the fit");
    reg_expect(REG_MODEL_S + 12'h4, '1, 32'h0, "MODEL_K after a reset in the fit");

    run_job("small", "analyze");
  endtask

  // resets

  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    done_expected = 0;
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

  // until the register side sees the core out of reset
  task automatic wait_core_visible();
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, data);
      if (!data[7])
        return;
    end
    fail("CORE_RESET still set 20 reads after rst_n was released");
  endtask

  // rst_n falls at a random point of a clock period and rises after exactly length edges
  task automatic pulse_core_reset(int length);
    #(real'(random_range(1, 900)) / 1000.0 * period_ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_fabric_reset(int length);
    #(real'(random_range(1, 2400)) / 1000.0);
    hresetn = 1'b0;
    done_expected = 0;
    repeat (length) @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // after rst_n: no result, no interrupt, no traffic, BUSY and DONE low
  task automatic expect_aborted();
    int reads;
    int writes;
    reads = u_mem.ar_count;
    writes = u_mem.aw_count;
    repeat (100) @(posedge clk);
    if (irq)
      fail("interrupt after a job was aborted by rst_n");
    if (u_mem.ar_count != reads || u_mem.aw_count != writes)
      fail("AXI traffic after rst_n aborted the job");
    wait_core_visible();
    reg_expect(REG_STATUS, BUSY | DONE | CORE_RESET, done_expected ? DONE : 0, "STATUS after an aborted job");
  endtask

  // R6, R7: rst_n alone, in traffic, with the clock stopped, and around START
  task automatic test_reset_core();
    bit error;
    bit aborted;
    int refused;
    logic [31:0] data;
    set_layout(128, 128);
    load_plane(case_file("small", "ref_y"), P_REF_Y, 1);
    reset_both();

    // in mid-traffic, at the minimum length; the register side sees the reset at once
    prepare_job("small", "ref");
    start_job_ok(1);
    repeat (random_range(300, 2500)) @(posedge clk);
    if (u_mem.ar_count == 0)
      fail("no read traffic before the reset");
    fork
      pulse_core_reset(32);
      begin
        repeat (4) @(posedge hclk);
        reg_expect(REG_STATUS, BUSY | CORE_RESET, CORE_RESET, "STATUS in rst_n");
      end
    join
    expect_aborted();
    run_job("small", "ref");

    // A read whose address phase follows the first hclk edge after rst_n falls must return
    // CORE_RESET, because the hclk side sees the reset at most three edges after it falls.
    for (int trial = 0; trial < 4; trial++) begin
      @(posedge hclk);
      #(real'(random_range(200, 2300)) / 1000.0);
      rst_n = 1'b0;
      @(posedge hclk);
      u_ahb.read(REG_STATUS, data, error, aborted);
      if (error || aborted || !data[7])
        fail($sformatf("STATUS %h on the third hclk edge after rst_n fell", data));
      repeat (32) @(posedge clk);
      rst_n <= 1'b1;
      wait_core_visible();
    end

    // with the clock stopped the AXI valids and readies fall with rst_n alone
    prepare_job("small", "ref");
    start_job_ok(1);
    repeat (random_range(500, 1500)) @(posedge clk);
    @(negedge clk);
    clk_stopped = 1'b1;
    #(3.0 * period_ns);
    rst_n = 1'b0;
    #0.1;
    if (m_axi_arvalid || m_axi_rready || m_axi_awvalid || m_axi_wvalid || m_axi_bready)
      fail("AXI valid or ready high in rst_n with the clock stopped");
    #5.0;
    clk_stopped = 1'b0;
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    expect_aborted();

    // rst_n in each clk cycle of a START transfer, from its address phase on
    prepare_job("small", "ref");
    refused = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        start_job(1, error, aborted);
        begin
          @(posedge hclk);
          @(posedge hclk);
          repeat (offset) @(posedge clk);
          pulse_core_reset(32);
        end
      join
      if (aborted)
        fail($sformatf("START aborted by rst_n at offset %0d", offset));
      if (offset == 0 && !error)
        fail("START acknowledged although rst_n fell in its address phase");
      refused += error;
      if (!error)
        done_expected = 0;
      expect_aborted();
    end
    $display("START around rst_n: %0d of 16 ended with ERROR", refused);

    // START from the first hclk cycle after rst_n rises: an OKAY must lead to a result
    prepare_job("small", "refused");
    for (int delay = 0; delay < 6; delay++) begin
      int tries;
      pulse_core_reset(32);
      repeat (delay) @(posedge hclk);
      tries = 0;
      do begin
        start_job(1, error, aborted);
        tries++;
      end while (error && tries < 20);
      if (error)
        fail("START refused 20 times after rst_n");
      wait_irq_ok();
      check_job("small", "refused", 1);
      clear_irq();
    end

    // a read in the first hclk cycle after rst_n rises
    pulse_core_reset(32);
    @(posedge hclk);
    u_ahb.read(REG_ID, data, error, aborted);
    if (error || aborted || data !== ID_VALUE)
      fail($sformatf("ID read %h in the first cycle after rst_n", data));
    wait_core_visible();
    run_job("small", "ref");
  endtask

  // R6: hresetn alone and with rst_n, from a random start state
  task automatic test_reset_fabric();
    bit error;
    bit aborted;
    logic [31:0] data;
    int started;
    set_layout(128, 128);
    load_plane(case_file("small", "ref_y"), P_REF_Y, 1);

    // both resets at their minimum lengths from power-up, then an access in the first cycle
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
        u_ahb.read(REG_ID, data, error, aborted);
        if (error || aborted || data !== ID_VALUE)
          fail($sformatf("ID read %h in the first cycle after hresetn", data));
      end
    join
    wait_core_visible();
    test_registers();

    // hresetn in mid-traffic: the job completes and reports; a write in the first cycle sticks
    prepare_job("small", "ref");
    start_job_ok(1);
    repeat (random_range(300, 2000)) @(posedge clk);
    pulse_fabric_reset(8);
    u_ahb.write(REG_FRAME, 32'h0040_0080, error, aborted);
    if (error || aborted)
      fail("write in the first cycle after hresetn not taken");
    reg_expect(REG_FRAME, '1, 32'h0040_0080, "FRAME written in the first cycle after hresetn");
    reg_expect(REG_REF_Y, '1, 32'h0, "REF_Y after hresetn");
    reg_expect(REG_MODEL_S, '1, 32'h0, "MODEL_S after hresetn");
    reg_expect(REG_STATUS, BUSY | DONE, BUSY, "STATUS while the job runs on after hresetn");
    wait_irq_ok();
    check_job("small", "ref", 0);
    clear_irq();

    // hresetn in each hclk cycle of a START transfer: the job runs completely or not at all
    started = 0;
    for (int offset = 0; offset < 8; offset++) begin
      prepare_job("small", "ref");
      fork
        start_job(1, error, aborted);
        begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          pulse_fabric_reset(8);
        end
      join
      if (!aborted && !error)
        started++;
      repeat (200) @(posedge clk);
      reg_read(REG_STATUS, status);
      if (status[0] || u_mem.ar_count != 0) begin
        if (!aborted && error)
          fail($sformatf("job runs after START ended with ERROR at offset %0d", offset));
        wait_irq_ok();
        check_job("small", "ref", 0);
        clear_irq();
      end else begin
        if (!aborted && !error)
          fail($sformatf("START acknowledged at offset %0d but no job runs", offset));
        if (irq)
          fail("interrupt without a job");
      end
    end

    // both resets together in mid-traffic
    prepare_job("small", "ref");
    start_job_ok(1);
    repeat (random_range(300, 2000)) @(posedge clk);
    fork
      pulse_core_reset(32);
      begin
        #(real'(random_range(0, 3000)) / 1000.0);
        pulse_fabric_reset(8);
        u_ahb.read(REG_ID, data, error, aborted);
        if (error || aborted || data !== ID_VALUE)
          fail($sformatf("ID read %h in the first cycle after both resets", data));
      end
    join
    expect_aborted();
    run_job("small", "ref");
  endtask

  // reset values, masks, unlisted offsets and RW1C
  task automatic test_registers();
    logic [11:0] offsets [20] = '{REG_CTRL, REG_FRAME, REG_REF_Y, REG_REF_L1, REG_REF_L2, REG_CAP_Y, REG_CAP_C,
                                  REG_CAP_L1, REG_CAP_L2, REG_OUT_Y, REG_OUT_C, REG_STRIDE_Y, REG_STRIDE_L1,
                                  REG_STRIDE_L2, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058};
    logic [31:0] masks [20] = '{32'h0000_0103, 32'h1FFF_1FFF, '1 << 5, '1 << 5, '1 << 5, '1 << 5, '1 << 5,
                                '1 << 5, '1 << 5, '1 << 5, '1 << 5, 32'h0000_FFE0, 32'h0000_FFE0,
                                32'h0000_FFE0, 32'h03FF_03FF, 32'h0F1F_FFFF, 32'h0003_FFFF, 32'h0000_FFFF,
                                32'h000F_0FFF, 32'h1FFF_1FFF};
    logic [31:0] values [20];
    logic [11:0] unlisted [4] = '{12'h06C, 12'h088, 12'h400, 12'hFFC};

    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    reg_expect(REG_STATUS, '1, 32'h0, "STATUS after reset");
    reg_expect(REG_IRQ, '1, 32'h0, "IRQ after reset");
    for (int i = 0; i < 20; i++)
      reg_expect(offsets[i], '1, 32'h0, "reset value");
    for (int i = 0; i < 4; i++)
      reg_expect(REG_MODEL_S + 12'(4 * i), '1, 32'h0, "model reset value");

    for (int i = 0; i < 20; i++) begin
      values[i] = next_random() & ~START;
      reg_write(offsets[i], values[i]);
    end
    for (int i = 0; i < 4; i++)
      reg_write(REG_MODEL_S + 12'(4 * i), 32'h8000_0001 << i);
    for (int i = 0; i < 4; i++) begin
      reg_write(unlisted[i], '1);
      reg_expect(unlisted[i], '1, 32'h0, "unlisted offset");
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, '1);
    reg_write(REG_PYR_PIXELS, '1);
    for (int i = 0; i < 20; i++)
      reg_expect(offsets[i], '1, values[i] & masks[i], "read-back");
    for (int i = 0; i < 4; i++)
      reg_expect(REG_MODEL_S + 12'(4 * i), '1, 32'h8000_0001 << i, "model read-back");
    reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, '1, 32'h0, "STATUS after a write");
    reg_expect(REG_PYR_PIXELS, '1, 32'h0, "PYR_PIXELS after a write");
    reg_write(REG_IRQ, '1);
    reg_expect(REG_IRQ, '1, 32'h0, "IRQ written with nothing pending");
    if (irq)
      fail("irq high with no job");
    for (logic [11:0] offset = REG_PYR_PIXELS; offset <= REG_WARP_CYCLES; offset += 4)
      reg_expect(offset, '1, 32'h0, "figure after reset");

    // byte and halfword writes change only their lanes
    reg_write(REG_FRAME, 32'h0);
    byte_write(REG_FRAME + 12'h1, 3'b000, 32'h0000_AB00);
    reg_expect(REG_FRAME, '1, 32'h0000_0B00, "FRAME after a byte write");
    byte_write(REG_FRAME + 12'h2, 3'b001, 32'h1234_0000);
    reg_expect(REG_FRAME, '1, 32'h1234_0B00, "FRAME after a halfword write");
    byte_write(REG_FRAME, 3'b000, 32'h5A5A_5A77);
    reg_expect(REG_FRAME, '1, 32'h1234_0B77, "FRAME after a byte write to lane 0");
  endtask

  task automatic byte_write(logic [11:0] addr, logic [2:0] size, logic [31:0] data);
    bit error;
    bit aborted;
    @(posedge hclk);
    u_ahb.write_sized(addr, size, data, error, aborted);
    if (error || aborted)
      fail($sformatf("size %0d write to %h not taken", size, addr));
  endtask

  // a job whose STATUS carries extra bits, such as a kept AXI_ERROR
  task automatic run_job_status(string folder, string name, logic [31:0] extra);
    prepare_job(folder, name);
    exp_words[EXP_STATUS] |= extra;
    start_job_ok(1);
    wait_irq_ok();
    check_job(folder, name, 1);
    clear_irq();
  endtask

  // main
  initial begin
    int seed;
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 | 32'h1;
      u_mem.random_state = random_state ^ 32'h5555_AAAA;
    end
    $display("test %s, clk period %0.3f ns", test, period_ns);
    fill_memory();
    case (test)
      "workload":    test_workload();
      "stress":      test_stress();
      "warp_range":  test_warp_range();
      "odd_sizes":   test_odd_sizes();
      "fit_fail":    test_fit_fail();
      "border":      test_border();
      "fit_reset":   test_fit_reset();
      "reset_core":  test_reset_core();
      "reset_fabric": test_reset_fabric();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
