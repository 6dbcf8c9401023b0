// Unit testbench of the pyramid builder: read client memory with latency, the input buffer as a plain
// 256-beat FIFO, and write streams with random stalls
module tb_pyr;
  import fba_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // settings
  int width;
  int height;
  int latency;
  int stall;
  int seed;
  int use_ref;
  string directory;

  // frame layout
  localparam logic [31:0] LUMA_BASE   = 32'h0010_07E0;
  localparam logic [31:0] L1_BASE     = 32'h0040_0000;
  localparam logic [31:0] L2_BASE     = 32'h0060_0FC0;
  int stride_y;
  int stride_l1;
  int stride_l2;

  fba_cfg_t     cfg;
  logic         start;
  logic         done;
  logic         accept_quad;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [31:0]  rd_req_addr;
  logic [4:0]   rd_req_beats;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         l1_valid;
  logic         l1_ready;
  logic [31:0]  l1_addr;
  logic [255:0] l1_data;
  logic [31:0]  l1_strb;
  logic         l1_last;
  logic         l2_valid;
  logic         l2_ready;
  logic [31:0]  l2_addr;
  logic [255:0] l2_data;
  logic [31:0]  l2_strb;
  logic         l2_last;

  fba_pyr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg          (cfg),
    .start        (start),
    .sel_ref      (use_ref[0]),
    .done         (done),
    .accept_quad  (accept_quad),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_beats (rd_req_beats),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .l1_valid     (l1_valid),
    .l1_ready     (l1_ready),
    .l1_addr      (l1_addr),
    .l1_data      (l1_data),
    .l1_strb      (l1_strb),
    .l1_last      (l1_last),
    .l2_valid     (l2_valid),
    .l2_ready     (l2_ready),
    .l2_addr      (l2_addr),
    .l2_data      (l2_data),
    .l2_strb      (l2_strb),
    .l2_last      (l2_last)
  );

  // memory, one 256-bit beat per 32-byte address
  logic [255:0] memory [int];
  int failures = 0;

  function automatic logic [255:0] read_beat(int beat);
    if (memory.exists(beat)) begin
      return memory[beat];
    end
    return {16{16'hDEAD}};
  endfunction

  // read client: requests become beats after the latency, into the input buffer
  int unsigned pending_time[$];
  int          pending_beat[$];
  logic [255:0] buffer[$];
  int requested = 0;
  int consumed = 0;
  int cycle = 0;

  // The buffer's head is driven through nonblocking assignments, so the builder samples the old head at
  // the edge where it pops it.
  initial in_valid = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rd_req_valid && rd_req_ready) begin
      if (rd_req_addr[4:0] != 0 || rd_req_beats == 0 || rd_req_beats > 16) begin
        $display("ERROR bad read request %h %0d", rd_req_addr, rd_req_beats);
        failures++;
      end
      if ((rd_req_addr >> 12) != ((rd_req_addr + 32 * rd_req_beats - 1) >> 12)) begin
        $display("ERROR read burst crosses 4 KB at %h", rd_req_addr);
        failures++;
      end
      if (requested - consumed + rd_req_beats > 256) begin
        $display("ERROR read request without room in the input buffer");
        failures++;
      end
      for (int i = 0; i < rd_req_beats; i++) begin
        pending_time.push_back(cycle + latency + i);
        pending_beat.push_back((rd_req_addr >> 5) + i);
      end
      requested += rd_req_beats;
    end
    if (in_valid && in_ready) begin
      void'(buffer.pop_front());
      consumed++;
    end
    if (pending_time.size() > 0 && pending_time[0] <= cycle) begin
      buffer.push_back(read_beat(pending_beat[0]));
      void'(pending_time.pop_front());
      void'(pending_beat.pop_front());
    end
    in_valid <= (buffer.size() > 0);
    in_data <= (buffer.size() > 0) ? buffer[0] : '0;
    rd_req_ready <= ($urandom_range(99) < 80);
    l1_ready <= ($urandom_range(99) >= stall);
    l2_ready <= ($urandom_range(99) >= stall);
  end

  // write streams
  int burst_beats[2];
  logic [31:0] burst_next[2];

  task automatic take_write(int stream, logic [31:0] addr, logic [255:0] data, logic [31:0] strb, logic last);
    logic [255:0] beat;
    beat = read_beat(addr >> 5);
    for (int i = 0; i < 32; i++) begin
      if (strb[i]) begin
        beat[8 * i +: 8] = data[8 * i +: 8];
      end
    end
    memory[addr >> 5] = beat;
    if (addr[4:0] != 0) begin
      $display("ERROR stream %0d unaligned address %h", stream, addr);
      failures++;
    end
    if (burst_beats[stream] > 0 && addr != burst_next[stream]) begin
      $display("ERROR stream %0d burst not consecutive at %h", stream, addr);
      failures++;
    end
    if (burst_beats[stream] > 0 && (addr >> 12) != (burst_next[stream] - 32) >> 12) begin
      $display("ERROR stream %0d burst crosses 4 KB at %h", stream, addr);
      failures++;
    end
    burst_beats[stream]++;
    burst_next[stream] = addr + 32;
    if (burst_beats[stream] > 4) begin
      $display("ERROR stream %0d burst longer than 4 beats", stream);
      failures++;
    end
    if (last) begin
      burst_beats[stream] = 0;
    end
  endtask

  always @(posedge clk) begin
    if (l1_valid && l1_ready) begin
      take_write(0, l1_addr, l1_data, l1_strb, l1_last);
    end
    if (l2_valid && l2_ready) begin
      take_write(1, l2_addr, l2_data, l2_strb, l2_last);
    end
  end

  // stall causes
  int stall_input = 0;
  int stall_l1 = 0;
  int stall_l2 = 0;
  int stall_fold = 0;

  always @(posedge clk) begin
    if (first_accept >= 0 && dut.state == 2 && !dut.advance) begin
      if (dut.need_input && !in_valid) stall_input++;
      if (dut.l1_block) stall_l1++;
      if (dut.l2_block) stall_l2++;
      if (dut.fold_wait) stall_fold++;
    end
  end

  // accepted pixels
  longint pixels = 0;
  int first_accept = -1;
  int last_accept = -1;

  always @(posedge clk) begin
    if (accept_quad) begin
      pixels += 4;
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
    end
  end

  task automatic dump_plane(string name, logic [31:0] base, int stride, int rows);
    int file;
    logic [255:0] beat;
    file = $fopen({directory, "/", name}, "w");
    for (int row = 0; row < rows; row++) begin
      for (int offset = 0; offset < stride; offset += 32) begin
        beat = read_beat((base + row * stride + offset) >> 5);
        for (int i = 0; i < 16; i++) begin
          $fdisplay(file, "%h", beat[16 * i +: 16]);
        end
      end
    end
    $fclose(file);
  endtask

  initial begin
    int file;
    int row;
    int count;
    logic [255:0] beat;
    logic [31:0] luma_base;
    logic [31:0] l1_base;
    logic [31:0] l2_base;

    if (!$value$plusargs("width=%d", width)) width = 256;
    if (!$value$plusargs("height=%d", height)) height = 256;
    if (!$value$plusargs("latency=%d", latency)) latency = 200;
    if (!$value$plusargs("stall=%d", stall)) stall = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ref=%d", use_ref)) use_ref = 0;
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    void'($urandom(seed));

    stride_y = ((2 * width + 31) / 32) * 32 + 32;
    stride_l1 = ((width + 31) / 32) * 32 + 64;
    stride_l2 = ((width / 2 + 31) / 32) * 32 + 32;
    luma_base = LUMA_BASE + (use_ref ? 32'h0100_0000 : 32'h0);
    l1_base = L1_BASE + (use_ref ? 32'h0100_0000 : 32'h0);
    l2_base = L2_BASE + (use_ref ? 32'h0100_0000 : 32'h0);

    // luma plane, one beat a line, stride_y / 32 beats a row
    file = $fopen({directory, "/luma.hex"}, "r");
    count = 0;
    while ($fscanf(file, "%h", beat) == 1) begin
      memory[(luma_base >> 5) + count] = beat;
      count++;
    end
    $fclose(file);

    cfg = '0;
    cfg.width = 13'(width);
    cfg.height = 13'(height);
    cfg.stride_y = 16'(stride_y);
    cfg.stride_l1 = 16'(stride_l1);
    cfg.stride_l2 = 16'(stride_l2);
    cfg.cap_y_base = use_ref ? 32'h0BAD_0000 : luma_base;
    cfg.cap_l1_base = use_ref ? 32'h0BAD_0000 : l1_base;
    cfg.cap_l2_base = use_ref ? 32'h0BAD_0000 : l2_base;
    cfg.ref_y_base = use_ref ? luma_base : 32'h0BAD_0000;
    cfg.ref_l1_base = use_ref ? l1_base : 32'h0BAD_0000;
    cfg.ref_l2_base = use_ref ? l2_base : 32'h0BAD_0000;

    start = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    count = 0;
    while (!done && count < 40 * width * height) begin
      @(posedge clk);
      count++;
    end
    if (!done) begin
      $display("ERROR no done after %0d cycles", count);
      failures++;
    end
    repeat (4) @(posedge clk);
    if (l1_valid || l2_valid) begin
      $display("ERROR write after done");
      failures++;
    end

    dump_plane("l1.hex", l1_base, stride_l1, height / 2);
    dump_plane("l2.hex", l2_base, stride_l2, height / 4);
    $display("STALLS input %0d l1 %0d l2 %0d fold %0d", stall_input, stall_l1, stall_l2, stall_fold);
    $display("RESULT pixels %0d cycles %0d first %0d last %0d total %0d failures %0d",
             pixels, last_accept - first_accept + 1, first_accept, last_accept, count, failures);
    $finish;
  end

endmodule
