// Self-checking warp testbench for the sign-off runs of the jobs in tests/cases/warp_unit
module tb_warp_unit;
  import fba_pkg::*;

  localparam logic [31:0] CAP_Y = 32'h0000_0000;
  localparam logic [31:0] CAP_C = 32'h0010_0000;
  localparam logic [31:0] OUT_Y = 32'h0020_0000;
  localparam logic [31:0] OUT_C = 32'h0030_0000;
  localparam int          MAX_BEATS = 8192;

  real  period;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.909;
    forever #(period / 2.0) clk = !clk;
  end

  fba_cfg_t   cfg;
  fba_model_t model;
  fba_model_t first_model;
  fba_model_t second_model;
  logic       start;
  logic       done;
  logic [2:0] written;

  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [31:0]  rd_req_addr;
  logic [4:0]   rd_req_beats;
  logic         rd_data_valid;
  logic         rd_data_ready;
  logic [255:0] rd_data;
  logic         rd_data_last;
  logic         luma_valid;
  logic         luma_ready;
  logic [31:0]  luma_addr;
  logic [255:0] luma_data;
  logic [31:0]  luma_strb;
  logic         luma_last;
  logic         chroma_valid;
  logic         chroma_ready;
  logic [31:0]  chroma_addr;
  logic [255:0] chroma_data;
  logic [31:0]  chroma_strb;
  logic         chroma_last;

  fba_warp dut (.*, .scan_en(1'b0));

  // job
  logic [31:0] job [19];
  int width;
  int height;
  int latency;
  int gap_percent;
  int stall_percent;
  int most_cycles;
  int restart;
  int compare;
  int stride;
  int row_beats;
  int expected_beats;
  longint fetched = 0;
  longint cycle = 0;
  int errors = 0;
  int case_errors = 0;

  function automatic void fail(input string message);
    if (errors - case_errors < 10)
      $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // capture samples from a hash of the position, as the case generator forms them
  function automatic logic [9:0] sample(input int x, input int y, input int plane);
    logic [31:0] v;
    v = 32'(x) * 32'd2654435761 + 32'(y) * 32'd40503 + 32'd12345 + 32'd977 * 32'(plane);
    v ^= v >> 15;
    v = v * 32'd2246822519;
    v ^= v >> 13;
    return v[9:0];
  endfunction

  function automatic logic [255:0] capture_beat(input logic [31:0] addr);
    logic [255:0] beat;
    int plane;
    int rows;
    int offset;
    int row;
    int column;
    beat = '0;
    plane = addr >= CAP_C ? 1 : 0;
    rows = plane == 1 ? height / 2 : height;
    offset = addr - (plane == 1 ? CAP_C : CAP_Y);
    row = offset / stride;
    column = (offset % stride) / 2;
    if (row >= rows || offset < 0)
      fail($sformatf("read of beat %h outside the capture", addr));
    for (int s = 0; s < 16; s++)
      if (column + s < width && row < rows)
        beat[16*s +: 10] = sample(column + s, row, plane);
    return beat;
  endfunction

  // read client: requests in order, each after a random latency, beats with random gaps
  typedef struct {
    logic [31:0] addr;
    int          beats;
    longint      due;
  } request_t;

  request_t requests[$];
  longint   last_due = 0;
  int       beat;

  always @(posedge clk) begin
    rd_req_ready <= $urandom_range(99) >= 10;
    if (!rst_n) begin
      requests.delete();
      last_due = 0;
      fetched = 0;
    end else if (rd_req_valid && rd_req_ready) begin
      request_t r;
      longint due;
      if (rd_req_addr[4:0] != 0 || rd_req_beats == 0 || rd_req_beats > 16)
        fail($sformatf("bad request %h of %0d beats", rd_req_addr, rd_req_beats));
      if ((rd_req_addr & 32'hFFF) + 32 * rd_req_beats > 4096)
        fail($sformatf("request %h of %0d beats crosses 4 KB", rd_req_addr, rd_req_beats));
      due = cycle + 1 + $urandom_range(latency);
      if (due < last_due)
        due = last_due;
      last_due = due;
      r.addr = rd_req_addr;
      r.beats = rd_req_beats;
      r.due = due;
      requests.push_back(r);
      fetched += rd_req_beats;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
      rd_data_last <= 1'b0;
      rd_data <= '0;
      beat <= 0;
    end else begin
      int next;
      next = beat;
      if (rd_data_valid && rd_data_ready) begin
        rd_data_valid <= 1'b0;
        if (rd_data_last) begin
          void'(requests.pop_front());
          next = 0;
        end else begin
          next = beat + 1;
        end
      end
      beat <= next;
      if ((!rd_data_valid || rd_data_ready) && requests.size() != 0 && requests[0].due <= cycle
          && $urandom_range(99) >= gap_percent) begin
        rd_data <= capture_beat(requests[0].addr + 32 * next);
        rd_data_last <= next == requests[0].beats - 1;
        rd_data_valid <= 1'b1;
      end
    end
  end

  // expected planes, and which beats have been written
  logic [255:0] expect_y [MAX_BEATS];
  logic [255:0] expect_c [MAX_BEATS];
  bit           seen_y [MAX_BEATS];
  bit           seen_c [MAX_BEATS];
  int           burst_beats [2];
  logic [31:0]  burst_next [2];
  longint       samples [2];

  task automatic sink(input int stream, input logic [31:0] addr, input logic [255:0] data,
                      input logic [31:0] strb, input logic last);
    int offset;
    int row;
    int column;
    int strip_first;
    int strip_beats;
    int index;
    logic row_end;
    logic page_end;
    logic [31:0] want_strb;
    offset = addr - (stream == 0 ? OUT_Y : OUT_C);
    row = offset / stride;
    column = (offset % stride) / 2;
    index = row * row_beats + column / 16;
    if (offset < 0 || row >= (stream == 0 ? height : height / 2) || column >= width) begin
      fail($sformatf("stream %0d beat %h outside its plane", stream, addr));
      return;
    end
    strip_first = column / 128 * 128;
    strip_beats = ((width - strip_first < 128 ? width - strip_first : 128) + 15) / 16;
    row_end = (column - strip_first) / 16 == strip_beats - 1;
    page_end = ((addr + 32) & 32'hFFF) == 0;
    if (last != (burst_beats[stream] == 3 || row_end || page_end))
      fail($sformatf("stream %0d beat %h: last %0d after %0d beats", stream, addr, last, burst_beats[stream]));
    if (addr[4:0] != 0)
      fail($sformatf("stream %0d beat %h unaligned", stream, addr));
    if (burst_beats[stream] != 0 && addr != burst_next[stream])
      fail($sformatf("stream %0d beat %h does not follow %h", stream, addr, burst_next[stream]));
    burst_beats[stream] = last ? 0 : burst_beats[stream] + 1;
    burst_next[stream] = addr + 32;
    want_strb = '0;
    for (int s = 0; s < 16; s++)
      if (column + s < width)
        want_strb[2*s +: 2] = 2'b11;
    if (strb != want_strb)
      fail($sformatf("stream %0d beat %h strobes %h", stream, addr, strb));
    if (stream == 0 ? seen_y[index] : seen_c[index])
      fail($sformatf("stream %0d beat %h written twice", stream, addr));
    for (int s = 0; s < 16; s++)
      if (want_strb[2*s] && compare != 0 && (restart == 0 || restarts != 0)
          && data[16*s +: 16] != (stream == 0 ? expect_y[index][16*s +: 16] : expect_c[index][16*s +: 16]))
        fail($sformatf("stream %0d sample %0d of row %0d is %h, not %h", stream, column + s, row,
                       data[16*s +: 16], stream == 0 ? expect_y[index][16*s +: 16] : expect_c[index][16*s +: 16]));
    if (stream == 0)
      seen_y[index] = 1'b1;
    else
      seen_c[index] = 1'b1;
    samples[stream] += $countones(want_strb) / 2;
    if (stream == 0 && samples[0] > pixels)
      fail($sformatf("luma beat %h leaves before its pixels are written", addr));
  endtask

  // Restart
  // The sinks stop after a beat that leaves a luma burst open. Start clears neither the read
  // client nor the coordinate generator, so the warp starts again only once it has stalled on
  // output space for 300 cycles, which stops its model evaluations, and no read has been
  // outstanding for 300 cycles. The second job runs another model, so the samples of the
  // first are not compared.
  logic   kick = 1'b0;
  logic   restart_pulse = 1'b0;
  logic   hold_sinks = 1'b0;
  int     restarts = 0;
  int     quiet;
  int     held;
  longint pixels = 0;

  assign start = kick || restart_pulse;

  // a restart takes the second model, so nothing of the first job may carry over
  assign model = restarts != 0 ? second_model : first_model;

  always @(posedge clk) begin
    logic hold;
    logic trigger;
    if (rst_n && luma_valid && luma_ready)
      sink(0, luma_addr, luma_data, luma_strb, luma_last);
    if (rst_n && chroma_valid && chroma_ready)
      sink(1, chroma_addr, chroma_data, chroma_strb, chroma_last);
    if (rst_n && !start && done) begin
      if (samples[0] != 64'(width) * height || samples[1] != 64'(width) * (height / 2))
        fail($sformatf("done after %0d luma and %0d chroma samples", samples[0], samples[1]));
      if (luma_valid || chroma_valid)
        fail("done with a beat waiting");
    end
    trigger = restart == 1 ? pixels >= 64'(width) * height - 256
                           : ((luma_addr - OUT_Y) / stride >= 1 && ((luma_addr - OUT_Y) % stride) / 2 >= 128);
    hold = hold_sinks && rst_n;
    if (restart != 0 && restarts == 0 && rst_n && luma_valid && luma_ready && burst_beats[0] != 0 && trigger)
      hold = 1'b1;
    if (restart_pulse)
      hold = 1'b0;
    hold_sinks <= hold;
    luma_ready <= $urandom_range(99) >= stall_percent && !hold;
    chroma_ready <= $urandom_range(99) >= stall_percent && !hold;
  end

  always @(posedge clk) begin
    if (!rst_n || rd_req_valid || rd_data_valid || requests.size() != 0)
      quiet <= 0;
    else if (quiet < 1000)
      quiet <= quiet + 1;
    if (!hold_sinks)
      held <= 0;
    else if (held < 1000)
      held <= held + 1;
  end

  always @(posedge clk) begin
    restart_pulse <= 1'b0;
    if (!rst_n)
      restarts <= 0;
    else if (hold_sinks && !restart_pulse && quiet >= 300 && held >= 300) begin
      restart_pulse <= 1'b1;
      restarts <= restarts + 1;
      $display("RESTART cycle %0d", cycle);
    end
    if (restart_pulse) begin
      burst_beats = '{0, 0};
      samples = '{0, 0};
      for (int i = 0; i < MAX_BEATS; i++) begin
        seen_y[i] = 1'b0;
        seen_c[i] = 1'b0;
      end
    end
  end

  // written, throughput and done
  longint first_write;
  longint last_write;
  int     dones = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      first_write <= 0;
      last_write <= 0;
    end
    if (start || !rst_n) begin
      pixels <= 0;
      dones <= 0;
    end else begin
      if (written != 0 && written != 4)
        fail($sformatf("written %0d", written));
      if (written != 0) begin
        if (pixels == 0)
          first_write <= cycle;
        last_write <= cycle;
        pixels <= pixels + written;
      end
      if (done)
        dones <= dones + 1;
    end
  end

  // Each case starts from reset. Its random draws start again from the case's own seed at
  // the same point before reset as in a run of that case alone, so that it keeps the cycle
  // count of its job.
  task automatic run_case(input string name);
    longint begin_cycle;
    longint limit;
    longint cycles;

    rst_n <= 1'b0;
    @(negedge clk);
    begin_cycle = cycle;
    case_errors = errors;

    job = '{default: '0};
    $readmemh({"tests/cases/warp_unit/", name, ".job.hex"}, job);
    width = job[0];
    height = job[1];
    latency = job[9];
    gap_percent = job[10];
    stall_percent = job[11];
    most_cycles = job[12];
    restart = job[13];
    compare = job[14];
    stride = job[15] != 0 ? job[15] : ((2 * width + 31) / 32) * 32 + 64;
    expected_beats = job[18];
    row_beats = (width + 15) / 16;
    if (width == 0 || height == 0)
      fail($sformatf("no job for case %s", name));
    if (height * row_beats > MAX_BEATS)
      fail("frame larger than the expected planes");

    // all ones is no sample, so a short or missing plane file shows at its last beat
    for (int i = 0; i < MAX_BEATS; i++) begin
      expect_y[i] = '1;
      expect_c[i] = '1;
    end
    $readmemh({"tests/cases/warp_unit/", name, ".out_y.hex"}, expect_y);
    $readmemh({"tests/cases/warp_unit/", name, ".out_c.hex"}, expect_c);
    if (height != 0 && (expect_y[height * row_beats - 1] == '1 || expect_c[height / 2 * row_beats - 1] == '1))
      fail($sformatf("expected planes of case %s missing or short", name));
    void'($urandom(job[0] ^ job[5]));

    cfg = '0;
    cfg.job = JOB_WARP;
    cfg.width = 13'(width);
    cfg.height = 13'(height);
    cfg.cap_y_base = CAP_Y;
    cfg.cap_c_base = CAP_C;
    cfg.out_y_base = OUT_Y;
    cfg.out_c_base = OUT_C;
    cfg.stride_y = 16'(stride);
    cfg.center_x = 13'(job[2]);
    cfg.center_y = 13'(job[3]);
    cfg.norm = 4'(job[4]);
    first_model.s = job[5];
    first_model.k = job[6];
    first_model.tx = job[7];
    first_model.ty = job[8];
    second_model = first_model;
    second_model.tx = job[16];
    second_model.ty = job[17];

    burst_beats = '{0, 0};
    samples = '{0, 0};
    for (int i = 0; i < MAX_BEATS; i++) begin
      seen_y[i] = 1'b0;
      seen_c[i] = 1'b0;
    end
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    kick <= 1'b1;
    @(posedge clk);
    kick <= 1'b0;

    // watchdog
    limit = begin_cycle + 64'(width) * height + 40000;
    while (dones == 0 && cycle < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    cycles = last_write - first_write + 1;
    if (dones == 0)
      fail("no done");
    if (dones > 1)
      fail($sformatf("%0d done pulses", dones));
    if (restart != 0 && restarts == 0)
      fail("no restart");
    if (pixels != 64'(width) * height)
      fail($sformatf("%0d pixels written, not %0d", pixels, width * height));
    if (cycles > most_cycles)
      fail($sformatf("%0d cycles, more than %0d", cycles, most_cycles));
    if (expected_beats != 0 && fetched != expected_beats)
      fail($sformatf("%0d beats requested, not %0d", fetched, expected_beats));
    if (name == "workload")
      $display("FIGURE cycles %0d", cycles);
    $display("%s: %0d pixels in %0d cycles, %0d errors", name, pixels, cycles, errors - case_errors);
  endtask

  // cases of the run, separated by commas (+case=identity,late_three)
  initial begin
    string list;
    int from;

    if (!$value$plusargs("case=%s", list))
      list = "identity";
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_case(list.substr(from, i - 1));
        from = i + 1;
      end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
