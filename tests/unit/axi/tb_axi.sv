// Unit testbench of the AXI read and write masters
module tb_axi #(
  parameter int DEPTH_L1     = 4,
  parameter int DEPTH_L2     = 4,
  parameter int DEPTH_LUMA   = 8,
  parameter int DEPTH_CHROMA = 8
);

  // clock and reset
  logic clk = 1'b0;
  logic clock_on = 1'b1;
  logic rst_n = 1'b0;

  always begin
    #500;
    if (clock_on) begin
      clk = ~clk;
    end
  end

  int cycle = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // read master
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][31:0]  req_addr;
  logic [3:0][4:0]   req_beats;
  logic [3:0]        data_valid;
  logic [3:0]        data_ready;
  logic [255:0]      data;
  logic              data_last;
  logic              rd_error;
  logic [1:0]        arid;
  logic [31:0]       araddr;
  logic [7:0]        arlen;
  logic [2:0]        arsize;
  logic [1:0]        arburst;
  logic              arvalid;
  logic              arready;
  logic [1:0]        rid;
  logic [255:0]      rdata;
  logic [1:0]        rresp;
  logic              rlast;
  logic              rvalid;
  logic              rready;

  fba_axi_rd u_rd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_addr      (req_addr),
    .req_beats     (req_beats),
    .data_valid    (data_valid),
    .data_ready    (data_ready),
    .data          (data),
    .data_last     (data_last),
    .error         (rd_error),
    .m_axi_arid    (arid),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arsize  (arsize),
    .m_axi_arburst (arburst),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_rid     (rid),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready)
  );

  // write master
  logic [3:0]         wr_valid;
  logic [3:0]         wr_ready;
  logic [3:0][31:0]   wr_addr;
  logic [3:0][255:0]  wr_data;
  logic [3:0][31:0]   wr_strb;
  logic [3:0]         wr_last;
  logic               wr_idle;
  logic               wr_error;
  logic [1:0]         awid;
  logic [31:0]        awaddr;
  logic [7:0]         awlen;
  logic [2:0]         awsize;
  logic [1:0]         awburst;
  logic               awvalid;
  logic               awready;
  logic [255:0]       wdata;
  logic [31:0]        wstrb;
  logic               wlast;
  logic               wvalid;
  logic               wready;
  logic [1:0]         bid;
  logic [1:0]         bresp;
  logic               bvalid;
  logic               bready;

  fba_axi_wr #(
    .DEPTH_L1     (DEPTH_L1),
    .DEPTH_L2     (DEPTH_L2),
    .DEPTH_LUMA   (DEPTH_LUMA),
    .DEPTH_CHROMA (DEPTH_CHROMA)
  ) u_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_last       (wr_last),
    .idle          (wr_idle),
    .error         (wr_error),
    .m_axi_awid    (awid),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_awsize  (awsize),
    .m_axi_awburst (awburst),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (awready),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (wready),
    .m_axi_bid     (bid),
    .m_axi_bresp   (bresp),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready)
  );

  // test settings, changed by the sequence below
  int  latency_min = 1;
  int  latency_max = 600;
  int  ar_stall = 30;
  int  aw_stall = 30;
  int  w_stall = 30;
  int  r_gap = 10;
  int  b_gap = 10;
  int  client_busy = 40;
  int  request_rate = 50;
  int  error_rate = 0;
  bit  read_traffic = 1'b0;
  bit  write_traffic = 1'b0;
  bit  write_paced = 1'b0;
  bit  paced_pass2 = 1'b0;
  bit  tile_only = 1'b0;

  // Packed samples as the packers write them: ten bits in each 16-bit container, one strobe
  // for each group of samples (two on L1, one on L2, four on luma and chroma, whose lead
  // group is always written)
  function automatic logic [255:0] stream_data();
    logic [255:0] data;
    data = '0;
    for (int k = 0; k < 16; k++) begin
      data[16 * k +: 10] = 10'($urandom);
    end
    return data;
  endfunction

  function automatic logic [31:0] stream_strobes(int stream);
    int          group_samples;
    logic [15:0] samples;
    logic [31:0] strobes;
    logic [31:0] draw;
    group_samples = (stream == 0) ? 2 : (stream == 1) ? 1 : 4;
    draw = $urandom;
    for (int k = 0; k < 16; k++) begin
      samples[k] = draw[k / group_samples];
    end
    if (stream >= 2) begin
      samples[3:0] = 4'hf;
    end
    for (int k = 0; k < 16; k++) begin
      strobes[2 * k +: 2] = {2{samples[k]}};
    end
    return strobes;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] memory_word(logic [31:0] addr);
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = (addr * 32'h9e3779b1) ^ (32'(k) * 32'h85ebca6b) ^ 32'h5bd1e995;
    end
    return value;
  endfunction

  function automatic logic [31:0] burst_start(int beats);
    logic [31:0] addr;
    addr = {$urandom % 32'h0010_0000, 5'd0};
    if ((addr % 4096) + 32 * beats > 4096) begin
      addr = addr - (addr % 4096) + 4096 - 32 * beats;
    end
    return addr;
  endfunction

  // Read slave: bursts queue per ID with a random due cycle, so IDs return out of order
  // and beats of different IDs interleave.
  typedef struct {
    logic [31:0] addr;
    int          beats;
    int          due;
  } burst_t;

  burst_t read_queue [4][$];
  int     read_beat [4];
  int     ar_count = 0;
  int     r_last_count = 0;
  int     most_outstanding = 0;
  int     r_owner;
  bit     r_held = 1'b0;

  task automatic read_slave_reset();
    for (int i = 0; i < 4; i++) begin
      read_queue[i].delete();
      read_beat[i] = 0;
    end
    ar_count = 0;
    r_last_count = 0;
    r_held = 1'b0;
    rvalid <= 1'b0;
    arready <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      read_slave_reset();
      rvalid <= chance(50);
      arready <= chance(50);
    end else begin
      if (arvalid && arready) begin
        burst_t burst;
        if (arsize != 3'd5 || arburst != 2'b01 || arlen > 8'd15) begin
          $display("ERROR cycle %0d: AR size %0d burst %0d len %0d", cycle, arsize, arburst, arlen);
          failures++;
        end
        if ((araddr % 4096) + 32 * (int'(arlen) + 1) > 4096 || araddr[4:0] != 5'd0) begin
          $display("ERROR cycle %0d: AR address %h len %0d crosses 4 KB", cycle, araddr, arlen);
          failures++;
        end
        burst.addr = araddr;
        burst.beats = int'(arlen) + 1;
        burst.due = cycle + latency_min + int'($urandom % (latency_max - latency_min + 1));
        read_queue[arid].push_back(burst);
        ar_count++;
      end
      if (rvalid && rready) begin
        read_beat[r_owner]++;
        if (rlast) begin
          void'(read_queue[r_owner].pop_front());
          read_beat[r_owner] = 0;
          r_last_count++;
        end
        r_held = 1'b0;
      end
      if (ar_count - r_last_count > most_outstanding) begin
        most_outstanding = ar_count - r_last_count;
      end
      if (ar_count - r_last_count > 32) begin
        $display("ERROR cycle %0d: %0d read bursts outstanding", cycle, ar_count - r_last_count);
        failures++;
      end
      arready <= !chance(ar_stall);
      if (!r_held) begin
        int choices [$];
        choices.delete();
        for (int i = 0; i < 4; i++) begin
          if (read_queue[i].size() != 0 && read_queue[i][0].due <= cycle) begin
            choices.push_back(i);
          end
        end
        if (choices.size() != 0 && !chance(r_gap)) begin
          burst_t burst;
          r_owner = choices[$urandom % choices.size()];
          burst = read_queue[r_owner][0];
          rid <= 2'(r_owner);
          rdata <= memory_word(burst.addr + 32 * read_beat[r_owner]);
          rlast <= (read_beat[r_owner] == burst.beats - 1);
          rresp <= chance(error_rate) ? 2'b10 : 2'b00;
          rvalid <= 1'b1;
          r_held = 1'b1;
        end else begin
          rvalid <= 1'b0;
          rdata <= {8{$urandom}};
        end
      end
    end
  end

  // read clients: requests, random data_ready, data checked in request order
  burst_t expected_read [4][$];
  int     client_beat [4];
  int     client_bursts [4];
  int     read_beats_total = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        expected_read[i].delete();
        client_beat[i] = 0;
      end
      req_valid <= '0;
      data_ready <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (req_valid[i] && req_ready[i]) begin
          burst_t burst;
          burst.addr = req_addr[i];
          burst.beats = int'(req_beats[i]);
          burst.due = 0;
          expected_read[i].push_back(burst);
          client_bursts[i]++;
        end
        if (data_valid[i] && data_ready[i]) begin
          burst_t burst;
          if (expected_read[i].size() == 0) begin
            $display("ERROR cycle %0d: client %0d got data with no request", cycle, i);
            failures++;
          end else begin
            burst = expected_read[i][0];
            if (data !== memory_word(burst.addr + 32 * client_beat[i])) begin
              $display("ERROR cycle %0d: client %0d beat %0d of %h wrong data", cycle, i, client_beat[i], burst.addr);
              failures++;
            end
            if (data_last !== (client_beat[i] == burst.beats - 1)) begin
              $display("ERROR cycle %0d: client %0d last flag wrong", cycle, i);
              failures++;
            end
            client_beat[i]++;
            read_beats_total++;
            if (client_beat[i] == burst.beats) begin
              client_beat[i] = 0;
              void'(expected_read[i].pop_front());
            end
          end
        end
        if (data_valid[i] && data_valid != (4'b0001 << i)) begin
          $display("ERROR cycle %0d: data_valid %b not one-hot", cycle, data_valid);
          failures++;
        end
        if (!(req_valid[i] && !req_ready[i])) begin
          if (read_traffic && (!tile_only || i == 3) && chance(request_rate)) begin
            int beats;
            beats = tile_only ? 9 : 1 + int'($urandom % 16);
            req_valid[i] <= 1'b1;
            req_beats[i] <= 5'(beats);
            req_addr[i] <= burst_start(beats);
          end else begin
            req_valid[i] <= 1'b0;
          end
        end
        data_ready[i] <= !chance(client_busy);
      end
    end
  end

  // write streams
  typedef struct {
    logic [31:0]  addr;
    logic [255:0] data;
    logic [31:0]  strb;
  } beat_t;

  beat_t expected_write [4][$];
  int    stream_left [4];
  int    stream_addr [4];
  int    stall_cycles [4];
  int    written_beats [4];
  int    offered_beats [4];
  int    pace_cycle;

  function automatic bit paced_due(int i);
    int row_cycle;
    row_cycle = pace_cycle % 64;
    if (paced_pass2) begin
      if (i == 2) begin
        return (pace_cycle % 4) == 0;
      end
      if (i == 3) begin
        return (pace_cycle % 4) == 0 && ((pace_cycle / 32) % 2) == 0;
      end
      return 1'b0;
    end
    if (i == 0) begin
      return (pace_cycle % 8) == 0 && ((pace_cycle / 64) % 2) == 1;
    end
    if (i == 1) begin
      return (pace_cycle % 16) == 0 && ((pace_cycle / 64) % 4) == 3;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        expected_write[i].delete();
        stream_left[i] = 0;
      end
      wr_valid <= '0;
      pace_cycle = 0;
    end else begin
      bit stalled;
      stalled = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (wr_valid[i] && wr_ready[i]) begin
          beat_t beat;
          beat.addr = wr_addr[i];
          beat.data = wr_data[i];
          beat.strb = wr_strb[i];
          expected_write[i].push_back(beat);
          offered_beats[i]++;
        end
        if (wr_valid[i] && !wr_ready[i]) begin
          stall_cycles[i]++;
          stalled = 1'b1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (!(wr_valid[i] && !wr_ready[i])) begin
          bit send;
          send = write_paced ? (paced_due(i) && !stalled) : (write_traffic && chance(request_rate));
          if (!write_paced && !write_traffic && stream_left[i] != 0) begin
            send = 1'b1;
          end
          if (send) begin
            int length;
            if (stream_left[i] == 0) begin
              length = write_paced ? 4 : (chance(60) ? 4 : 1 + int'($urandom % 4));
              stream_addr[i] = burst_start(length);
              stream_left[i] = length;
            end
            wr_valid[i] <= 1'b1;
            wr_addr[i] <= stream_addr[i];
            wr_data[i] <= stream_data();
            wr_strb[i] <= chance(80) ? 32'hffff_ffff : stream_strobes(i);
            wr_last[i] <= (stream_left[i] == 1);
            stream_addr[i] = stream_addr[i] + 32;
            stream_left[i]--;
          end else begin
            wr_valid[i] <= 1'b0;
          end
        end
      end
      if (!stalled) begin
        pace_cycle++;
      end
    end
  end

  // Write slave: W may lead AW, data is checked against the stream's own record
  typedef struct {
    logic [1:0]  id;
    logic [31:0] addr;
    int          beats;
  } write_burst_t;

  typedef struct {
    logic [1:0] id;
    int         due;
    bit         fail;
  } response_t;

  write_burst_t aw_queue [$];
  beat_t        w_queue [$];
  logic         w_last_queue [$];
  response_t    b_queue [4][$];
  int           w_index = 0;
  int           b_owner;
  bit           b_held = 1'b0;
  int           aw_count = 0;
  int           b_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      w_last_queue.delete();
      for (int i = 0; i < 4; i++) begin
        b_queue[i].delete();
      end
      w_index = 0;
      b_held = 1'b0;
      aw_count = 0;
      b_count = 0;
      awready <= chance(50);
      wready <= chance(50);
      bvalid <= chance(50);
    end else begin
      if (awvalid && awready) begin
        write_burst_t burst;
        if (awsize != 3'd5 || awburst != 2'b01 || awlen > 8'd3) begin
          $display("ERROR cycle %0d: AW size %0d burst %0d len %0d", cycle, awsize, awburst, awlen);
          failures++;
        end
        if ((awaddr % 4096) + 32 * (int'(awlen) + 1) > 4096 || awaddr[4:0] != 5'd0) begin
          $display("ERROR cycle %0d: AW address %h len %0d crosses 4 KB", cycle, awaddr, awlen);
          failures++;
        end
        burst.id = awid;
        burst.addr = awaddr;
        burst.beats = int'(awlen) + 1;
        aw_queue.push_back(burst);
        aw_count++;
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.addr = 'x;
        w_queue.push_back(beat);
        w_last_queue.push_back(wlast);
      end
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        write_burst_t burst;
        beat_t beat;
        beat_t want;
        logic last;
        burst = aw_queue[0];
        beat = w_queue.pop_front();
        last = w_last_queue.pop_front();
        if (expected_write[burst.id].size() == 0) begin
          $display("ERROR cycle %0d: stream %0d wrote a beat it never sent", cycle, burst.id);
          failures++;
        end else begin
          want = expected_write[burst.id].pop_front();
          if (want.addr != burst.addr + 32 * w_index || want.data != beat.data || want.strb != beat.strb) begin
            $display("ERROR cycle %0d: stream %0d beat at %h written as %h", cycle, burst.id, want.addr, burst.addr + 32 * w_index);
            failures++;
          end
        end
        if (last != (w_index == burst.beats - 1)) begin
          $display("ERROR cycle %0d: WLAST wrong in burst of stream %0d", cycle, burst.id);
          failures++;
        end
        written_beats[burst.id]++;
        w_index++;
        if (w_index == burst.beats) begin
          response_t response;
          response.id = burst.id;
          response.due = cycle + latency_min + int'($urandom % (latency_max - latency_min + 1));
          response.fail = chance(error_rate);
          b_queue[burst.id].push_back(response);
          void'(aw_queue.pop_front());
          w_index = 0;
        end
      end
      if (bvalid && bready) begin
        void'(b_queue[b_owner].pop_front());
        b_count++;
        b_held = 1'b0;
      end
      awready <= !chance(aw_stall);
      wready <= !chance(w_stall);
      if (!b_held) begin
        int choices [$];
        choices.delete();
        for (int i = 0; i < 4; i++) begin
          if (b_queue[i].size() != 0 && b_queue[i][0].due <= cycle) begin
            choices.push_back(i);
          end
        end
        if (choices.size() != 0 && !chance(b_gap)) begin
          b_owner = choices[$urandom % choices.size()];
          bid <= 2'(b_owner);
          bresp <= b_queue[b_owner][0].fail ? 2'b10 : 2'b00;
          bvalid <= 1'b1;
          b_held = 1'b1;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  // idle must never be raised with a beat buffered or a response missing
  always @(negedge clk) begin
    if (rst_n) begin
      if (wr_idle && (aw_count != b_count || expected_write[0].size() + expected_write[1].size()
                      + expected_write[2].size() + expected_write[3].size() != 0)) begin
        $display("ERROR cycle %0d: idle with writes pending", cycle);
        failures++;
      end
    end
  end

  // No handshake while the reset is asserted: valids and readies must be low at every edge
  always @(posedge clk) begin
    if (!rst_n && (arvalid || rready || awvalid || wvalid || bready)) begin
      $display("ERROR cycle %0d: AXI valid or ready high in reset", cycle);
      failures++;
    end
  end

  // sequence helpers
  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_now(int phase, bit stop_clock);
    @(posedge clk);
    #(phase);
    if (stop_clock) begin
      clock_on = 1'b0;
      #(300);
    end
    rst_n = 1'b0;
    #1;
    if (arvalid || rready || awvalid || wvalid || bready) begin
      $display("ERROR: AXI valid or ready still high after reset assertion (clock %s)", stop_clock ? "stopped" : "running");
      failures++;
    end
    if (stop_clock) begin
      #(2000);
      if (arvalid || rready || awvalid || wvalid || bready) begin
        $display("ERROR: AXI valid or ready high in reset with the clock stopped");
        failures++;
      end
      clock_on = 1'b1;
    end
    run(32);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic drain();
    read_traffic = 1'b0;
    write_traffic = 1'b0;
    write_paced = 1'b0;
    client_busy = 0;
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      @(posedge clk);
      if (wr_idle && ar_count == r_last_count && req_valid == '0
          && expected_read[0].size() + expected_read[1].size() + expected_read[2].size() + expected_read[3].size() == 0) begin
        break;
      end
    end
    if (!wr_idle || ar_count != r_last_count) begin
      $display("ERROR: traffic did not drain (idle %0d, reads %0d of %0d)", wr_idle, r_last_count, ar_count);
      failures++;
    end
  endtask

  initial begin
    int seed;
    int start_cycle;
    int start_beats;
    int paced_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("paced=%d", paced_cycles)) begin
      paced_cycles = 20000;
    end
    run(40);
    @(negedge clk);
    rst_n = 1'b1;

    // random traffic with backpressure everywhere
    read_traffic = 1'b1;
    write_traffic = 1'b1;
    run(6000);
    drain();
    $display("random traffic: %0d read bursts, %0d read beats, most outstanding %0d, %0d write bursts",
             ar_count, read_beats_total, most_outstanding, aw_count);
    if (most_outstanding != 32) begin
      $display("ERROR: the read master never reached 32 outstanding bursts");
      failures++;
    end

    // reset in mid-traffic, clock running, then with the clock stopped
    read_traffic = 1'b1;
    write_traffic = 1'b1;
    client_busy = 40;
    run(500 + int'($urandom % 500));
    reset_now(1 + int'($urandom % 998), 1'b0);
    run(2000);
    reset_now(1 + int'($urandom % 998), 1'b1);
    run(2000);
    drain();
    $display("after resets: %0d read bursts and %0d write bursts completed", r_last_count, b_count);

    // error responses are sticky
    if (rd_error || wr_error) begin
      $display("ERROR: error flag set before any error response");
      failures++;
    end
    error_rate = 5;
    read_traffic = 1'b1;
    write_traffic = 1'b1;
    run(3000);
    error_rate = 0;
    drain();
    run(100);
    if (!rd_error || !wr_error) begin
      $display("ERROR: error flags not held (read %0d, write %0d)", rd_error, wr_error);
      failures++;
    end
    reset_now(500, 1'b0);
    if (rd_error || wr_error) begin
      $display("ERROR: error flags not cleared by reset");
      failures++;
    end

    // warp refill at 600 cycles of latency: 9-beat bursts, client always ready
    latency_min = 600;
    latency_max = 600;
    ar_stall = 0;
    r_gap = 0;
    client_busy = 0;
    tile_only = 1'b1;
    request_rate = 100;
    read_traffic = 1'b1;
    run(1500);
    start_cycle = cycle;
    start_beats = read_beats_total;
    run(12000);
    $display("warp refill at 600 cycles: %0.2f bytes per cycle", 32.0 * (read_beats_total - start_beats) / (cycle - start_cycle));
    if (32 * (read_beats_total - start_beats) < 13.5 * (cycle - start_cycle)) begin
      $display("ERROR: read bandwidth below 13.5 bytes per cycle");
      failures++;
    end
    drain();
    tile_only = 1'b0;
    request_rate = 50;
    latency_min = 1;
    ar_stall = 30;
    r_gap = 10;

    // paced streams under 30% AWREADY and WREADY stalls
    for (int i = 0; i < 4; i++) begin
      stall_cycles[i] = 0;
      offered_beats[i] = 0;
      written_beats[i] = 0;
    end
    if ($value$plusargs("stall=%d", w_stall)) begin
      aw_stall = w_stall;
    end
    paced_pass2 = 1'b0;
    write_paced = 1'b1;
    run(paced_cycles);
    drain();
    paced_pass2 = 1'b1;
    write_paced = 1'b1;
    run(paced_cycles);
    drain();
    $display("paced streams: stall cycles L1 %0d, L2 %0d, luma %0d, chroma %0d",
             stall_cycles[0], stall_cycles[1], stall_cycles[2], stall_cycles[3]);
    if (stall_cycles[0] + stall_cycles[1] + stall_cycles[2] + stall_cycles[3] != 0) begin
      $display("ERROR: a paced stream was stalled");
      failures++;
    end
    for (int i = 0; i < 4; i++) begin
      if (written_beats[i] != offered_beats[i]) begin
        $display("ERROR: stream %0d wrote %0d of %0d beats", i, written_beats[i], offered_beats[i]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
