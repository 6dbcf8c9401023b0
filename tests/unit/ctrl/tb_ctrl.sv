`timescale 1ps / 1ps
// Unit testbench of the register slave, the crossings and the sequencer, with stub units
module tb_ctrl;
  import fba_pkg::*;

  // clocks and resets
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #455 clk = ~clk;
  always #1250 hclk = ~hclk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    failures++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // design
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        core_rst_n_hclk;
  logic        core_rst_n_sync;
  logic        fabric_rst_n_clk;
  fba_cfg_t    cfg_hclk;
  fba_cfg_t    cfg;
  logic        start_req_hclk;
  logic        start_ack_hclk;
  logic        start_err_hclk;
  logic        busy_hclk;
  logic        result_valid_hclk;
  fba_result_t result_hclk;
  logic        irq_hclk;
  logic        irq_clear_hclk;
  logic        start;
  logic        busy;
  logic        result_valid;
  fba_result_t result;
  logic        result_done;
  logic        irq;
  logic        irq_clear;

  logic        pyr_start;
  logic        pyr_sel_ref;
  logic        pyr_done = 1'b0;
  logic        pyr_quad = 1'b0;
  logic        fifo_mode;
  logic        match_start;
  logic        match_done = 1'b0;
  logic        fit_start;
  logic        fit_done = 1'b0;
  fba_model_t  fit_model;
  logic        fit_failed;
  logic [1:0]  fit_reason;
  logic [7:0]  fit_points;
  logic        warp_start;
  fba_model_t  warp_model;
  logic        warp_done = 1'b0;
  logic        warp_quad = 1'b0;
  logic        wr_idle;
  logic        rd_idle;
  logic        rd_error = 1'b0;
  logic        wr_error = 1'b0;

  fba_rst_sync u_core_rst_sync (
    .clk       (hclk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n_hclk)
  );

  fba_rst_sync u_fabric_rst_sync (
    .clk       (clk),
    .arst_n    (hresetn),
    .test_mode (1'b0),
    .rst_n     (fabric_rst_n_clk)
  );

  fba_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .core_rst_n    (core_rst_n_sync),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .cfg           (cfg_hclk),
    .start_req     (start_req_hclk),
    .start_ack     (start_ack_hclk),
    .start_err     (start_err_hclk),
    .busy          (busy_hclk),
    .result_valid  (result_valid_hclk),
    .result        (result_hclk),
    .irq_pending   (irq_hclk),
    .irq_clear     (irq_clear_hclk)
  );

  fba_cdc u_cdc (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_rst_n_hclk   (core_rst_n_hclk),
    .clk               (clk),
    .rst_n             (rst_n),
    .fabric_rst_n_clk  (fabric_rst_n_clk),
    .scan_en           (1'b0),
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

  fba_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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

  // stub units
  int         pyr_len   = 40;
  int         match_len = 30;
  int         fit_len   = 45;
  int         warp_len  = 24;
  int         drain_len = 7;
  int         read_len  = 12;
  fba_model_t stub_model;
  logic       stub_failed = 1'b0;
  logic [1:0] stub_reason = 2'd0;
  logic [7:0] stub_points = 8'd20;

  logic pyr_on;
  int   pyr_count;
  logic match_on;
  int   match_count;
  logic fit_on;
  int   fit_count;
  logic warp_on;
  int   warp_count;
  int   write_count;
  int   read_count;

  always_ff @(posedge clk) begin
    pyr_done     <= 1'b0;
    pyr_quad     <= 1'b0;
    match_done   <= 1'b0;
    fit_done     <= 1'b0;
    warp_done    <= 1'b0;
    warp_quad    <= 1'b0;
    if (write_count > 0) begin
      write_count <= write_count - 1;
    end
    if (read_count > 0) begin
      read_count <= read_count - 1;
    end
    if (!rst_n) begin
      pyr_on      <= 1'b0;
      match_on    <= 1'b0;
      fit_on      <= 1'b0;
      warp_on     <= 1'b0;
      write_count <= 0;
      read_count  <= 0;
    end else begin
      // pyramid: a two-cycle gap after ten accepting cycles
      if (pyr_start) begin
        pyr_on    <= 1'b1;
        pyr_count <= 0;
      end else if (pyr_on) begin
        pyr_count <= pyr_count + 1;
        if (pyr_count >= 3 && pyr_count < pyr_len + 5 && (pyr_count < 13 || pyr_count > 14)) begin
          pyr_quad <= 1'b1;
        end
        if (pyr_count == pyr_len + 5) begin
          pyr_done    <= 1'b1;
          pyr_on      <= 1'b0;
          write_count <= drain_len;
          read_count  <= read_len;
        end
      end

      if (match_start) begin
        match_on    <= 1'b1;
        match_count <= 1;
      end else if (match_on) begin
        match_count <= match_count + 1;
        if (match_count == match_len) begin
          match_done <= 1'b1;
          match_on   <= 1'b0;
          read_count <= read_len;
        end
      end

      if (fit_start) begin
        fit_on    <= 1'b1;
        fit_count <= 1;
      end else if (fit_on) begin
        fit_count <= fit_count + 1;
        if (fit_count == fit_len) begin
          fit_done <= 1'b1;
          fit_on   <= 1'b0;
        end
      end

      if (warp_start) begin
        warp_on    <= 1'b1;
        warp_count <= 0;
      end else if (warp_on) begin
        warp_count <= warp_count + 1;
        if (warp_count >= 2 && warp_count < warp_len + 2) begin
          warp_quad <= 1'b1;
        end
        if (warp_count == warp_len + 2) begin
          warp_done   <= 1'b1;
          warp_on     <= 1'b0;
          write_count <= drain_len;
          read_count  <= read_len;
        end
      end
    end
  end

  // The write master's idle lags its last beat by two cycles here, one more than in the
  // real master, and stays high while a pass runs between bursts
  logic idle_late;
  logic idle_later;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_late  <= 1'b1;
      idle_later <= 1'b1;
    end else begin
      idle_late  <= write_count == 0;
      idle_later <= idle_late;
    end
  end

  assign wr_idle    = idle_later;

  // Reads of a pass return up to read_len cycles after its done, after its writes have
  // drained, and the read master's idle lags them by one cycle as in the real master
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_idle <= 1'b1;
    end else begin
      rd_idle <= read_count == 0;
    end
  end
  assign fit_model  = fit_done ? stub_model : 'x;
  assign fit_failed = fit_done ? stub_failed : 1'bx;
  assign fit_reason = fit_done ? stub_reason : 2'bx;
  assign fit_points = fit_done ? stub_points : 8'bx;

  // monitors
  int first_accept;
  int last_accept;
  int sum_accept;
  int first_written;
  int last_written;
  int sum_written;
  int match_start_cycle;
  int match_done_cycle;
  int fit_done_cycle;
  int starts = 0;
  int pyr_starts = 0;
  int match_starts = 0;
  int warp_starts = 0;
  int results = 0;
  fba_model_t warp_model_seen;

  // Monitors look only at cycles out of reset, since the flops start from any value
  always @(posedge clk) if (rst_n) begin
    if (start) begin
      starts++;
      first_accept  = -1;
      sum_accept    = 0;
      first_written = -1;
      sum_written   = 0;
    end
    if (pyr_quad) begin
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      sum_accept += 4;
    end
    if (warp_quad) begin
      if (first_written < 0) begin
        first_written = cycle;
      end
      last_written = cycle;
      sum_written += 4;
    end
    if (pyr_start) begin
      pyr_starts++;
      if (!fifo_mode) fail("pyramid started without fifo_mode");
    end
    if (match_start) begin
      match_starts++;
      match_start_cycle = cycle;
      if (!fit_start) fail("match_start without fit_start");
      if (fifo_mode) fail("match_start with fifo_mode");
      if (write_count != 0 || pyr_on) fail("match_start before the writes drained");
      if (read_count != 0) fail("match_start with a read outstanding");
    end
    if (match_done) match_done_cycle = cycle;
    if (fit_done) fit_done_cycle = cycle;
    if (warp_start) begin
      warp_starts++;
      warp_model_seen = warp_model;
      if (write_count != 0) fail("warp_start before the writes drained");
      if (read_count != 0) fail("warp_start with a read outstanding");
    end
    if (result_valid) begin
      results++;
      if (write_count != 0) fail("job ended before the writes drained");
      if (read_count != 0) fail("job ended with a read outstanding");
    end
    if ($isunknown({busy, result_valid, irq, pyr_start, match_start, fit_start, warp_start, fifo_mode}))
      fail("unknown control output of the sequencer");
  end

  // the interrupt rises only with DONE already recorded
  logic irq_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && irq && !irq_seen && !u_regs.done) fail("irq rose before DONE was recorded");
    irq_seen = irq;
  end

  // the register file captures exactly the result that the core returned
  fba_result_t result_sent;

  always @(posedge clk) begin
    if (result_valid) result_sent = result;
  end

  always @(posedge hclk) begin
    if (hresetn && result_valid_hclk && result_hclk !== result_sent) fail("captured result differs from the one sent");
    if (hresetn && u_regs.model_take && result_hclk.model !== result_sent.model) fail("recorded model differs from the one sent");
  end

  // AHB-Lite protocol: the two cycles of an ERROR response, no endless wait
  logic error_first = 1'b0;
  int   wait_cycles = 0;

  always @(negedge hclk) begin
    if (hresetn) begin
      if (error_first && !(hresp && hreadyout)) fail("ERROR response without its second cycle");
      if (hresp && hreadyout && !error_first) fail("ERROR response without its first cycle");
      if ($isunknown({hreadyout, hresp})) fail("unknown AHB response");
      wait_cycles = hreadyout ? 0 : wait_cycles + 1;
      if (wait_cycles == 400) fail("HREADYOUT low for 400 cycles");
    end
    error_first = hresetn & hresp & ~hreadyout;
  end

  // wait states of START writes that end with OKAY
  int start_wait = 0;
  int start_wait_min = 1000;
  int start_wait_max = 0;

  always @(negedge hclk) begin
    if (!hresetn) begin
      start_wait = -1000;
    end else if (u_regs.phase == 3'd2 || u_regs.phase == 3'd3) begin
      start_wait++;
    end else if (start_wait != 0) begin
      if (!hresp && u_regs.phase == 3'd0 && start_wait > 1) begin
        if (start_wait < start_wait_min) start_wait_min = start_wait;
        if (start_wait > start_wait_max) start_wait_max = start_wait;
      end
      start_wait = 0;
    end
  end

  // AHB-Lite master, called just after an hclk edge
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic resp, input logic [2:0] size = 3'd2);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = addr;
    hsize  = size;
    do @(negedge hclk); while (!hreadyout);
    @(posedge hclk);
    #100;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    do @(negedge hclk); while (!hreadyout);
    rdata = hrdata;
    resp  = hresp;
    @(posedge hclk);
    #100;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] unused;
    logic        resp;
    transfer(1'b1, addr, data, unused, resp);
    if (resp != expect_error) fail($sformatf("write %03h: response %0d, expected %0d", addr, resp, expect_error));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    logic resp;
    transfer(1'b0, addr, 32'd0, data, resp);
    if (resp) fail($sformatf("read %03h: ERROR", addr));
  endtask

  task automatic check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %03h = %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #100;
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #100;
    rst_n = 1'b1;
  endtask

  // register offsets
  localparam logic [11:0] R_ID      = 12'h000;
  localparam logic [11:0] R_CTRL    = 12'h004;
  localparam logic [11:0] R_STATUS  = 12'h008;
  localparam logic [11:0] R_IRQ     = 12'h00C;
  localparam logic [11:0] R_FRAME   = 12'h010;
  localparam logic [11:0] R_STEP    = 12'h048;
  localparam logic [11:0] R_FIT     = 12'h054;
  localparam logic [11:0] R_CENTER  = 12'h058;
  localparam logic [11:0] R_S       = 12'h05C;
  localparam logic [11:0] R_K       = 12'h060;
  localparam logic [11:0] R_TX      = 12'h064;
  localparam logic [11:0] R_TY      = 12'h068;
  localparam logic [11:0] R_PYR_PX  = 12'h070;
  localparam logic [11:0] R_PYR_CY  = 12'h074;
  localparam logic [11:0] R_MATCH   = 12'h078;
  localparam logic [11:0] R_FIT_CY  = 12'h07C;
  localparam logic [11:0] R_WARP_PX = 12'h080;
  localparam logic [11:0] R_WARP_CY = 12'h084;

  localparam logic [31:0] START   = 32'h8000_0000;
  localparam logic [31:0] IRQ_EN  = 32'h0000_0100;
  localparam logic [31:0] ST_BUSY = 32'h1;
  localparam logic [31:0] ST_DONE = 32'h2;

  localparam logic [31:0] UNIT = 32'h0100_0000;

  task automatic set_frame(input int width, input int height, input int cx, input int cy, input int norm);
    write(R_FRAME, (height << 16) | width);
    write(R_CENTER, (cy << 16) | cx);
    write(R_FIT, (norm << 16) | 32'h0000_0304);
  endtask

  task automatic set_model(input logic [31:0] s, input logic [31:0] k, input logic [31:0] tx, input logic [31:0] ty);
    write(R_S, s);
    write(R_K, k);
    write(R_TX, tx);
    write(R_TY, ty);
  endtask

  task automatic wait_done(input int limit = 4000);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read(R_STATUS, status);
      polls++;
    end while (!status[1] && polls < limit);
    if (!status[1]) fail("job did not end");
    if (status[0]) fail("BUSY with DONE");
    hclk_cycles(5);
  endtask

  task automatic check_pass_figures();
    check(R_PYR_PX, first_accept < 0 ? 0 : sum_accept);
    check(R_PYR_CY, first_accept < 0 ? 0 : last_accept - first_accept + 1);
    check(R_WARP_PX, first_written < 0 ? 0 : sum_written);
    check(R_WARP_CY, first_written < 0 ? 0 : last_written - first_written + 1);
  endtask

  task automatic check_idle_crossings();
    if (u_cdc.start_state != 0 || u_cdc.result_req_clk || u_cdc.start_ack_clk || u_cdc.start_err_clk)
      fail("clk side of a crossing not idle");
    if (start_req_hclk || u_cdc.result_ack_hclk || start_ack_hclk || start_err_hclk)
      fail("hclk side of a crossing not idle");
  endtask

  // The range check has the band rule, and make BAND=0 expects none
`ifdef BAND_RULE
  localparam bit band_expected = 1'b1;
`else
  localparam bit band_expected = 1'b0;
`endif

  // band rule: a and b as the interface defines them, refused where (b + 1)^2 (a + 1)^3 reaches L of N
  function automatic int band_limit(input int norm);
    case (norm)
      12: return 2110;
      13: return 528;
      14: return 132;
      default: return 0;
    endcase
  endfunction

  function automatic int band_a(input longint total, input int norm);
    return int'((total >> (2 * norm - 3)) & 7);
  endfunction

  function automatic int band_b(input logic [31:0] k);
    logic [31:0] magnitude;
    magnitude = k[31] ? ~k : k;
    return k == 32'h0010_0000 ? 3 : int'(magnitude[19:18]);
  endfunction

  function automatic bit band_product_refused(input int a, input int b, input int norm);
    return (b + 1) * (b + 1) * (a + 1) * (a + 1) * (a + 1) >= band_limit(norm);
  endfunction

  function automatic bit band_refused(input logic [31:0] k, input longint total, input int norm);
    return band_limit(norm) != 0 && band_product_refused(band_a(total, norm), band_b(k), norm);
  endfunction

  // Returns 1 when the control unit must refuse the warp
  function automatic bit range_refused(input logic [31:0] s, input logic [31:0] k, input logic [31:0] tx,
                                       input logic [31:0] ty, input int width, input int height,
                                       input int cx, input int cy, input int norm, input bit band = band_expected);
    longint far_x = (cx > width - 1 - cx) ? cx : width - 1 - cx;
    longint far_y = (cy > height - 1 - cy) ? cy : height - 1 - cy;
    longint total = far_x * far_x + far_y * far_y;
    bit params = $signed(s) >= S_MIN && $signed(s) <= S_MAX && $signed(k) >= K_MIN && $signed(k) <= K_MAX &&
                 $signed(tx) >= T_MIN && $signed(tx) <= T_MAX && $signed(ty) >= T_MIN && $signed(ty) <= T_MAX;
    return !(params && (total < (longint'(1) << (2 * norm))) && !(band && band_refused(k, total, norm)));
  endfunction

  // one WARP job on the configured model, checked against the expected range decision
  task automatic warp_case(input logic [31:0] s, input logic [31:0] k, input logic [31:0] tx,
                           input logic [31:0] ty, input int width, input int height,
                           input int cx, input int cy, input int norm);
    int  warps;
    bit  refused;
    refused = range_refused(s, k, tx, ty, width, height, cx, cy, norm);
    set_frame(width, height, cx, cy, norm);
    set_model(s, k, tx, ty);
    warps = warp_starts;
    write(R_CTRL, START | IRQ_EN | JOB_WARP);
    wait_done();
    check(R_STATUS, {26'd0, refused, 5'd2}, 32'h0000_003F);
    if ((warp_starts - warps) != (refused ? 0 : 1))
      fail($sformatf("WARP s=%08h k=%08h tx=%08h ty=%08h %0dx%0d c=(%0d,%0d) N=%0d: %0d warps, refused %0d",
                     s, k, tx, ty, width, height, cx, cy, norm, warp_starts - warps, refused));
    if (!refused && warp_model_seen !== {s, k, tx, ty}) fail("warp got another model");
    check(R_IRQ, 1);
    write(R_IRQ, 1);
    check_pass_figures();
  endtask

`ifdef BAND_RULE
`include "band_cases.svh"
`endif

  // START write that may meet a reset: returns the response
  task automatic start_write(input logic [31:0] data, output logic resp);
    logic [31:0] unused;
    transfer(1'b1, R_CTRL, data, unused, resp);
  endtask

  // core reset at its minimum length, with a status read and a START inside it
  task automatic core_reset_with_accesses();
    fork
      core_reset(32);
      begin
        hclk_cycles(4);
        check(R_STATUS, 32'h80, 32'h83);
        write(R_CTRL, START | JOB_REF, 1'b1);
      end
    join
  endtask

  // both resets at their minimum lengths, with a write right after hresetn
  task automatic both_resets();
    fork
      core_reset(32);
      begin
        @(posedge hclk);
        #100;
        hresetn = 1'b0;
        hclk_cycles(8);
        hresetn = 1'b1;
        write(R_FRAME, 32'h0100_0100);
      end
    join
  endtask

  // START write with the core reset asserted offset ps after it begins (before it if negative)
  task automatic start_around_reset(input int offset, output logic resp);
    fork
      begin
        if (offset < 0) begin
          #(-offset);
          @(posedge hclk);
          #100;
        end
        start_write(START | IRQ_EN | JOB_REF, resp);
      end
      begin
        if (offset > 0) #(offset);
        rst_n = 1'b0;
        repeat (32) @(posedge clk);
        #100;
        rst_n = 1'b1;
      end
    join
  endtask

  // START write with hresetn asserted offset ps after it begins
  task automatic start_around_fabric_reset(input int offset);
    logic resp;
    fork
      start_write(START | IRQ_EN | JOB_REF, resp);
      begin
        #(offset);
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        #100;
        hresetn = 1'b1;
      end
    join
  endtask

  initial begin
    logic [31:0] data;
    logic        resp;
    int          value;
    int          earlier;
    int          taken_starts;
    int          refused_starts;

    stub_model = {UNIT + 32'h100, 32'h0000_1000, 32'h0001_8000, -32'sh0002_0000};

    // power-on: both resets, then an access in the first hclk cycle after hresetn
    repeat (40) @(posedge clk);
    #100;
    rst_n = 1'b1;
    @(posedge hclk);
    #100;
    hresetn = 1'b1;
    write(R_FRAME, 32'h0100_0100);
    check(R_FRAME, 32'h0100_0100);
    check(R_ID, 32'h4642_4101);
    check_idle_crossings();

    // register map
    write(12'h014, 32'hFFFF_FFFF);
    check(12'h014, 32'hFFFF_FFE0);
    write(12'h038, 32'hFFFF_FFFF);
    check(12'h038, 32'h0000_FFE0);
    write(12'h044, 32'hFFFF_FFFF);
    check(12'h044, 32'h03FF_03FF);
    write(R_STEP, 32'hFFFF_FFFF);
    check(R_STEP, 32'h0F1F_FFFF);
    write(12'h04C, 32'hFFFF_FFFF);
    check(12'h04C, 32'h0003_FFFF);
    write(12'h050, 32'hFFFF_FFFF);
    check(12'h050, 32'h0000_FFFF);
    write(R_FIT, 32'hFFFF_FFFF);
    check(R_FIT, 32'h000F_0FFF);
    write(R_CENTER, 32'hFFFF_FFFF);
    check(R_CENTER, 32'h1FFF_1FFF);
    write(R_CTRL, 32'h7FFF_FFFF);
    check(R_CTRL, 32'h0000_0103);
    write(R_CTRL, 32'h0);
    write(12'h06C, 32'h1234_5678);
    check(12'h06C, 32'h0);
    write(12'hFFC, 32'h1234_5678);
    check(12'hFFC, 32'h0);
    write(R_STATUS, 32'hFFFF_FFFF);
    check(R_STATUS, 32'h0);
    begin
      logic [31:0] unused;
      transfer(1'b1, R_STEP + 12'd2, 32'h0A0B_0000, unused, resp, 3'd1);
      transfer(1'b1, R_STEP + 12'd1, 32'h0000_0500, unused, resp, 3'd0);
    end
    check(R_STEP, 32'h0A0B_05FF);
    write(R_STEP, 32'h0A0C_1010);

    // REF with the interrupt
    set_frame(256, 256, 128, 128, 8);
    set_model(UNIT, 0, 0, 0);
    write(R_CTRL, START | IRQ_EN | JOB_REF);
    check(R_STATUS, ST_BUSY, 32'h3);
    wait_done();
    if (!irq) fail("no irq after REF");
    if (pyr_starts != 1 || match_starts != 0 || warp_starts != 0) fail("REF ran the wrong phases");
    check(R_IRQ, 1);
    check_pass_figures();
    check(R_MATCH, 0);
    write(R_IRQ, 1);
    hclk_cycles(5);
    if (irq) fail("irq not cleared");
    check(R_IRQ, 0);

    // ANALYZE: the fit result replaces the model
    write(R_CTRL, JOB_ANALYZE);
    write(R_CTRL, START | JOB_ANALYZE);
    wait_done();
    if (irq) fail("irq raised with IRQ_ENABLE clear");
    check(R_STATUS, {16'd0, stub_points, 8'h02});
    check(R_S, stub_model.s);
    check(R_K, stub_model.k);
    check(R_TX, stub_model.tx);
    check(R_TY, stub_model.ty);
    check(R_MATCH, match_done_cycle - match_start_cycle);
    check(R_FIT_CY, fit_done_cycle - match_done_cycle);
    check_pass_figures();
    if (match_starts != 1 || warp_starts != 0) fail("ANALYZE ran the wrong phases");

    // fit done earlier matching
    fit_len = 20;
    stub_model = {UNIT - 32'h100, 32'h0000_0800, 32'h0000_8000, 32'h0001_0000};
    write(R_CTRL, START | JOB_ANALYZE);
    wait_done();
    check(R_FIT_CY, 0);
    check(R_MATCH, match_done_cycle - match_start_cycle);
    check(R_S, stub_model.s);
    fit_len = 45;

    // ALIGN with a failed fit: no warp, model kept
    stub_failed = 1'b1;
    stub_reason = 2'd2;
    stub_points = 8'd3;
    set_model(UNIT, 32'h10, 32'h20, 32'h30);
    earlier = warp_starts;
    write(R_CTRL, START | IRQ_EN | JOB_ALIGN);
    wait_done();
    check(R_STATUS, 32'h0000_0316, 32'hFFFF_FF7F);
    check(R_S, UNIT);
    check(R_TY, 32'h30);
    if (warp_starts != earlier) fail("ALIGN warped after a failed fit");
    write(R_IRQ, 1);

    // ALIGN with a good fit
    stub_failed = 1'b0;
    stub_reason = 2'd0;
    stub_points = 8'd40;
    stub_model  = {UNIT + 32'h1234, -32'sh0000_4000, 32'h0010_0000, -32'sh0010_0000};
    write(R_CTRL, START | IRQ_EN | JOB_ALIGN);
    wait_done();
    check(R_STATUS, 32'h0000_2802);
    if (warp_starts != earlier + 1) fail("ALIGN did not warp");
    if (warp_model_seen !== stub_model) fail("ALIGN warped with another model");
    check(R_S, stub_model.s);
    check_pass_figures();
    write(R_IRQ, 1);

    // ALIGN with a fit that the range check refuses (norm too small)
    set_frame(256, 256, 0, 0, 8);
    write(R_CTRL, START | IRQ_EN | JOB_ALIGN);
    wait_done();
    check(R_STATUS, 32'h0000_2822);
    if (warp_starts != earlier + 1) fail("ALIGN warped out of range");
    write(R_IRQ, 1);

    // WARP range check: every bound, and the norm at 4^N exactly
    warp_case(S_MAX, K_MAX, T_MAX, T_MAX, 256, 256, 128, 128, 8);
    warp_case(S_MIN, K_MIN, T_MIN, T_MIN, 256, 256, 128, 128, 8);
    warp_case(S_MAX + 1, 0, 0, 0, 256, 256, 128, 128, 8);
    warp_case(S_MIN - 1, 0, 0, 0, 256, 256, 128, 128, 8);
    warp_case(UNIT, K_MAX + 1, 0, 0, 256, 256, 128, 128, 8);
    warp_case(UNIT, K_MIN - 1, 0, 0, 256, 256, 128, 128, 8);
    warp_case(UNIT, 0, T_MAX + 1, 0, 256, 256, 128, 128, 8);
    warp_case(UNIT, 0, T_MIN - 1, 0, 256, 256, 128, 128, 8);
    warp_case(UNIT, 0, 0, T_MAX + 1, 256, 256, 128, 128, 8);
    warp_case(UNIT, 0, 0, T_MIN - 1, 256, 256, 128, 128, 8);
    warp_case(32'h8000_0000, 0, 0, 0, 256, 256, 128, 128, 8);
    warp_case(32'h7FFF_FFFF, 0, 0, 0, 256, 256, 128, 128, 8);
    warp_case(UNIT, 0, 0, 0, 257, 1, 0, 0, 8);
    warp_case(UNIT, 0, 0, 0, 256, 1, 0, 0, 8);
    warp_case(UNIT, 0, 0, 0, 256, 256, 128, 128, 7);
    warp_case(UNIT, 0, 0, 0, 4096, 4096, 2048, 2048, 12);
    warp_case(UNIT, 0, 0, 0, 4096, 4096, 2048, 2048, 11);
    warp_case(UNIT, 0, 0, 0, 4096, 3000, 8191, 8191, 14);
    warp_case(UNIT, 0, 0, 0, 4096, 3000, 8191, 8191, 13);
    warp_case(UNIT, 0, 0, 0, 64, 64, 0, 63, 6);
    warp_case(UNIT, 0, 0, 0, 64, 64, 63, 63, 7);
    warp_case(UNIT, 0, 0, 0, 8191, 8191, 0, 0, 15);
    warp_case(UNIT, 0, 0, 0, 4000, 3000, 2001, 1499, 12);
    warp_case(UNIT, 0, 0, 0, 4000, 3000, 2001, 1499, 11);
    for (int trial = 0; trial < 40; trial++) begin
      warp_case(UNIT + $urandom_range(0, 32'h0020_0000) - 32'h0010_0000,
                $urandom_range(0, 32'h0020_0002) - 32'h0010_0001,
                $urandom_range(0, 32'h0100_0002) - 32'h0080_0001,
                $urandom_range(0, 32'h0100_0002) - 32'h0080_0001,
                $urandom_range(64, 4096), $urandom_range(64, 4096),
                $urandom_range(0, 4200), $urandom_range(0, 4200), $urandom_range(9, 13));
    end

`ifdef BAND_RULE
    band_cases();
`endif

    // AXI error recorded, then cleared by the next job
    set_frame(256, 256, 128, 128, 8);
    set_model(UNIT, 0, 0, 0);
    write(R_CTRL, START | JOB_REF);
    repeat (20) @(posedge clk);
    #100;
    rd_error = 1'b1;
    @(posedge clk);
    #100;
    rd_error = 1'b0;
    wait_done();
    check(R_STATUS, 32'h40, 32'h40);
    write(R_CTRL, START | JOB_REF);
    wait_done();
    check(R_STATUS, 32'h00, 32'h40);

    // START while busy ends with ERROR and leaves the job alone
    earlier = results;
    write(R_CTRL, START | IRQ_EN | JOB_REF);
    write(R_CTRL, START | JOB_WARP, 1'b1);
    write(R_CTRL, START | JOB_WARP, 1'b1);
    wait_done();
    if (results != earlier + 1) fail("START while busy disturbed the job");
    if (!irq) fail("irq lost after a refused START");
    write(R_IRQ, 1);

    // configuration written during a job does not reach it
    pyr_len = 200;
    write(R_CTRL, START | IRQ_EN | JOB_REF);
    write(R_FRAME, 32'h0040_0040);
    write(R_CTRL, JOB_WARP);
    write(R_S, UNIT + 32'h55);
    if (cfg.width != 256 || cfg.job != JOB_REF || cfg.model_s != UNIT) fail("shadow changed during a job");
    wait_done();
    check(R_S, UNIT + 32'h55);
    write(R_S, UNIT);
    write(R_IRQ, 1);
    write(R_FRAME, 32'h0100_0100);

    // core reset alone in mid-job, at its minimum length
    write(R_CTRL, START | IRQ_EN | JOB_REF);
    repeat (30) @(posedge clk);
    earlier = results;
    core_reset_with_accesses();
    hclk_cycles(6);
    check(R_STATUS, 32'h00, 32'h83);
    if (results != earlier || irq) fail("core reset let a result or irq through");
    check_idle_crossings();
    write(R_CTRL, START | JOB_REF);
    wait_done();

    // fabric reset alone in mid-job: the job ends and is recorded, irq as enabled at START
    write(R_CTRL, START | IRQ_EN | JOB_REF);
    repeat (40) @(posedge clk);
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
    write(R_S, 32'h0123_4567);
    check(R_S, 32'h0123_4567);
    check(R_FRAME, 32'h0);
    check(R_CTRL, 32'h0);
    check(R_STATUS, 32'h1, 32'h83);
    wait_done();
    if (!irq) fail("irq not raised after a fabric reset in mid-job");
    check(R_IRQ, 1);
    check_pass_figures();

    // fabric reset clears a raised irq
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
    write(R_CTRL, START | JOB_ANALYZE, 1'b0);
    if (irq) fail("irq survived the fabric reset");
    wait_done();
    check_idle_crossings();

    // fabric reset with the job ending inside it
    write(R_FRAME, 32'h0100_0100);
    write(R_CTRL, START | IRQ_EN | JOB_REF);
    wait (pyr_done);
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    hclk_cycles(20);
    hresetn = 1'b1;
    hclk_cycles(10);
    check(R_STATUS, 32'h2, 32'h3);
    if (!irq) fail("irq lost for a job ending in a fabric reset");
    write(R_IRQ, 1);

    // both resets together in mid-job, at their minimum lengths
    write(R_FRAME, 32'h0100_0100);
    write(R_CTRL, START | IRQ_EN | JOB_ALIGN);
    wait (match_start);
    earlier = results;
    both_resets();
    hclk_cycles(8);
    if (results != earlier || irq || busy) fail("both resets left a job running");
    check(R_STATUS, 32'h0, 32'hFF);
    check_idle_crossings();
    write(R_CTRL, START | JOB_ANALYZE);
    wait_done();

    // START in the first hclk cycle after a fabric reset
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    hclk_cycles(8);
    hresetn = 1'b1;
    start_write(START | JOB_REF, resp);
    if (resp) fail("START right after a fabric reset refused");
    wait_done();

    // START in every phase around a core reset
    taken_starts   = 0;
    refused_starts = 0;
    pyr_len = 40;
    for (int offset = -12000; offset <= 30000; offset += 1337) begin
      int starts_before;
      int late_starts;
      starts_before = starts;
      earlier = results;
      start_around_reset(offset, resp);
      if (resp) refused_starts++;
      else taken_starts++;
      late_starts = starts;
      hclk_cycles(12);
      if (starts != late_starts) fail($sformatf("offset %0d: a job started after the core reset", offset));
      if (!resp && starts == starts_before) fail($sformatf("offset %0d: OKAY without a start", offset));
      if (results != earlier) fail($sformatf("offset %0d: result after a core reset", offset));
      if (busy || irq) fail($sformatf("offset %0d: core busy or irq after reset", offset));
      check_idle_crossings();
    end
    $display("START around a core reset: %0d taken, %0d refused", taken_starts, refused_starts);
    write(R_CTRL, START | JOB_REF);
    wait_done();

    // START in every phase around a fabric reset: a job that starts has the whole configuration
    for (int trial = 0; trial < 226; trial++) begin
      int starts_before;
      int offset;
      // densely where the core copies the configuration, 8 to 12.5 ns after the write starts
      offset = trial < 30 ? 300 + 997 * trial : 8000 + 23 * (trial - 30);
      starts_before = starts;
      write(R_FRAME, 32'h0100_0100);
      write(R_CENTER, 32'h0080_0080);
      start_around_fabric_reset(offset);
      hclk_cycles(4);
      if (starts > starts_before + 1) fail("two jobs from one START");
      if (starts != starts_before) begin
        if (cfg.width != 256 || cfg.height != 256 || cfg.center_x != 128 || cfg.job != JOB_REF || !cfg.irq_enable)
          fail($sformatf("offset %0d: job started on a configuration cut by the fabric reset", offset));
        wait_done();
        if (!irq) fail("no irq for a job started around a fabric reset");
        write(R_IRQ, 1);
      end else begin
        check(R_STATUS, 32'h0, 32'h3);
      end
      check_idle_crossings();
    end

    // START in every cycle around the end of a job: refused while busy, else taken after the result
    pyr_len = 10;
    taken_starts = 0;
    for (int delay = 0; delay < 40; delay++) begin
      logic [31:0] unused;
      int          results_before;
      results_before = results;
      write(R_CTRL, START | JOB_REF);
      hclk_cycles(delay);
      transfer(1'b1, R_CTRL, START | JOB_REF, unused, resp);
      if (!resp && results != results_before + 1) fail("second START taken before the first job ended");
      if (!resp) taken_starts++;
      wait_done();
      check_pass_figures();
    end
    $display("START near the end of a job: %0d of 40 taken", taken_starts);
    pyr_len = 40;

    // IRQ clear near the end of a job
    for (int delay = 0; delay < 40; delay++) begin
      write(R_CTRL, START | IRQ_EN | JOB_WARP);
      hclk_cycles(delay);
      write(R_IRQ, 1);
      wait_done();
      hclk_cycles(6);
      read(R_IRQ, data);
      if (data[0] !== irq) fail("IRQ does not follow irq");
      write(R_IRQ, 1);
      hclk_cycles(6);
      if (irq) fail("irq not cleared");
    end

    hclk_cycles(4);
    $display("START wait states with OKAY: %0d to %0d", start_wait_min, start_wait_max);
    if (failures == 0) begin
      $display("PASS tb_ctrl: %0d jobs, %0d results", starts, results);
    end else begin
      $display("FAILED tb_ctrl: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAILED tb_ctrl: timeout");
    $finish;
  end

endmodule
