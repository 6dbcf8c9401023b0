// Unit testbench of the warp: behavioural DRAM behind read client 3, stalling write sinks
module tb_warp;
  import fba_pkg::*;

  localparam int MEM_WORDS = 1 << 21;
  localparam logic [31:0] CAP_Y = 32'h0000_0000;
  localparam logic [31:0] CAP_C = 32'h0008_0000;
  localparam logic [31:0] OUT_Y = 32'h0010_0000;
  localparam logic [31:0] OUT_C = 32'h0018_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  fba_cfg_t   cfg;
  fba_model_t model;
  fba_model_t first_model;
  fba_model_t second_model;
  logic       start;
  logic       kick;
  logic       restart_pulse;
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

  assign start = kick || restart_pulse;

  // a restart takes the second model, so nothing of the first job may carry over
  assign model = restarts != 0 ? second_model : first_model;

  fba_warp dut (.*, .scan_en(1'b0));

  logic [15:0] dram [MEM_WORDS];

  int width;
  int height;
  int stride;
  int latency;
  int gap_percent;
  int stall_percent;
  int seed;
  longint cycle;
  int errors;

  // read client: requests queued with their arrival time, beats in order
  typedef struct {
    logic [31:0] addr;
    int          beats;
    longint      due;
  } request_t;

  request_t requests[$];
  int       splits = 0;
  longint   fetched = 0;
  logic [31:0] page_end = 0;
  longint   last_due;
  int       beat;

  always_ff @(posedge clk) begin
    if (rst_n && rd_req_valid && rd_req_ready) begin
      request_t r;
      longint due;
      if (rd_req_addr[4:0] != 0 || rd_req_beats == 0 || rd_req_beats > 16)
        begin $display("ERROR bad request %h %0d", rd_req_addr, rd_req_beats); errors++; end
      if ((rd_req_addr & 32'hFFF) + 32 * rd_req_beats > 4096)
        begin $display("ERROR request crosses 4 KB %h %0d", rd_req_addr, rd_req_beats); errors++; end
      due = cycle + 1 + $urandom_range(latency);
      if (due < last_due)
        due = last_due;
      last_due = due;
      // a row in two bursts: the second starts at the page boundary where the first ended
      if (rd_req_addr == page_end && page_end != 0)
        splits++;
      page_end = ((rd_req_addr + 32 * rd_req_beats) & 32'hFFF) == 0 ? rd_req_addr + 32 * rd_req_beats : 0;
      r.addr = rd_req_addr;
      r.beats = rd_req_beats;
      r.due = due;
      requests.push_back(r);
      fetched += rd_req_beats;
    end
  end

  always_ff @(posedge clk) begin
    rd_req_ready <= $urandom_range(99) >= 10;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
      beat <= 0;
    end else begin
      if (rd_data_valid && rd_data_ready) begin
        rd_data_valid <= 1'b0;
        if (rd_data_last) begin
          void'(requests.pop_front());
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
      end
      if ((!rd_data_valid || rd_data_ready) && requests.size() != 0 && requests[0].due <= cycle
          && $urandom_range(99) >= gap_percent) begin
        int b;
        logic [31:0] a;
        b = (rd_data_valid && rd_data_ready) ? (rd_data_last ? -1 : beat + 1) : beat;
        if (b >= 0) begin
          a = requests[0].addr + 32 * b;
          for (int s = 0; s < 16; s++)
            rd_data[16*s +: 16] <= dram[(a >> 1) + s];
          rd_data_last <= b == requests[0].beats - 1;
          rd_data_valid <= 1'b1;
        end
      end
    end
  end

  // write sinks with burst checks
  int burst_beats [2];
  logic [31:0] burst_next [2];

  task automatic sink(input int stream, input logic [31:0] addr, input logic [255:0] data,
                      input logic [31:0] strb, input logic last);
    int sample;
    int strip_first;
    int strip_beats;
    logic row_end;
    logic page_end;
    sample = ((addr - (stream == 0 ? OUT_Y : OUT_C)) % stride) / 2;
    strip_first = sample / 128 * 128;
    strip_beats = ((width - strip_first < 128 ? width - strip_first : 128) + 15) / 16;
    row_end = (sample - strip_first) / 16 == strip_beats - 1;
    page_end = ((addr + 32) & 32'hFFF) == 0;
    if (last != (burst_beats[stream] == 3 || row_end || page_end))
      begin $display("ERROR beat %h of stream %0d: last %0d after %0d beats", addr, stream, last, burst_beats[stream]); errors++; end
    if (addr[4:0] != 0)
      begin $display("ERROR unaligned beat %h", addr); errors++; end
    if (burst_beats[stream] != 0 && addr != burst_next[stream])
      begin $display("ERROR beat %h not after %h", addr, burst_next[stream]); errors++; end
    if (burst_beats[stream] != 0 && addr[11:0] == 0)
      begin $display("ERROR burst crosses 4 KB at %h", addr); errors++; end
    burst_beats[stream] = last ? 0 : burst_beats[stream] + 1;
    if (burst_beats[stream] >= 4)
      begin $display("ERROR burst longer than 4 beats at %h", addr); errors++; end
    burst_next[stream] = addr + 32;
    for (int s = 0; s < 16; s++) begin
      if (strb[2*s] != strb[2*s + 1])
        begin $display("ERROR split sample strobe %h", addr); errors++; end
      if (strb[2*s])
        dram[(addr >> 1) + s] = data[16*s +: 16];
    end
  endtask

  always_ff @(posedge clk) begin
    logic hold;
    if (rst_n && luma_valid && luma_ready)
      sink(0, luma_addr, luma_data, luma_strb, luma_last);
    if (rst_n && chroma_valid && chroma_ready)
      sink(1, chroma_addr, chroma_data, chroma_strb, chroma_last);

    // sinks stop right after the beat that meets the restart condition
    hold = hold_sinks;
    if (restart == 2 && restarts == 0 && rst_n && luma_valid && luma_ready && burst_beats[0] != 0
        && (luma_addr - OUT_Y) / stride >= 1 && ((luma_addr - OUT_Y) % stride) / 2 >= 128)
      hold = 1'b1;
    if (restart_pulse)
      hold = 1'b0;
    hold_sinks <= hold;
    luma_ready <= $urandom_range(99) >= stall_percent && !hold;
    chroma_ready <= $urandom_range(99) >= stall_percent && !hold;
    if (restart_pulse) begin
      burst_beats = '{0, 0};
      for (int i = 0; i < height * stride / 2; i++)
        dram[(OUT_Y >> 1) + i] = 16'hDEAD;
      for (int i = 0; i < height / 2 * stride / 2; i++)
        dram[(OUT_C >> 1) + i] = 16'hDEAD;
    end
  end

  // Restart
  // With +restart=1 a second start comes in the last rows of the frame partway through a luma
  // burst. With +restart=2 it comes in the first rows of the second strip: the sinks stop
  // after a beat that does not end its burst, so the unit fills its output queues and stops
  // reading. In both we wait until no read and no model evaluation is in flight, because start
  // clears neither the read client nor the coordinate generator. The second job must then
  // write the whole frame of its own model and keep every burst rule.
  int   restart;
  int   restarts = 0;
  int   quiet;
  logic hold_sinks = 1'b0;
  int   luma_row;
  int   luma_column;

  always_ff @(posedge clk) begin
    if (rst_n && luma_valid && luma_ready) begin
      luma_row <= (luma_addr - OUT_Y) / stride;
      luma_column <= ((luma_addr - OUT_Y) % stride) / 2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rd_req_valid || rd_data_valid || requests.size() != 0 || dut.plan_eval_valid
        || dut.fetch_eval_valid || dut.u_coord.valid != '0)
      quiet <= 0;
    else if (quiet < 1000)
      quiet <= quiet + 1;
  end

  always_ff @(posedge clk) begin
    restart_pulse <= 1'b0;
    if (restart == 1 && restarts == 0 && !restart_pulse && dut.u_plan.eval_done && quiet >= 16
        && dut.u_pack_luma.burst_count != 2'd0 && !dut.u_pack_luma.beat_done) begin
      restart_pulse <= 1'b1;
      restarts <= restarts + 1;
      $display("RESTART cycle %0d luma burst at beat %0d", cycle, dut.u_pack_luma.burst_count);
    end
    if (restart == 2 && restarts == 0 && !restart_pulse && hold_sinks && quiet >= 16) begin
      restart_pulse <= 1'b1;
      restarts <= restarts + 1;
      $display("RESTART cycle %0d strip row %0d column %0d luma burst at beat %0d", cycle, luma_row,
               luma_column, burst_beats[0]);
    end
  end

  // stall reasons between the first and the last commit
  longint stall_empty;
  longint stall_rows;
  longint stall_space;
  longint stall_banks;
  longint stall_pair;
  longint stall_info;

  always_ff @(posedge clk) begin
    if (rst_n && pixels != 0 && !dut.u_plan.commit && !dut.u_plan.finished) begin
      if (!dut.u_plan.p3_valid) begin
        stall_empty <= stall_empty + 1;
        if (!dut.u_plan.pair_ready) stall_pair <= stall_pair + 1;
        if (!dut.u_plan.strip_known[dut.u_plan.group_strip[0]]) stall_info <= stall_info + 1;
      end else if (!(&dut.u_plan.bank_present)) begin
        stall_rows <= stall_rows + 1;
        if (debug != 0 && stall_rows < 40)
          $display("%0d rows stall: row %0d idx %0d done %h head %h tail %h ref %h busy %0d ready %0d valid %0d fill %h",
                   cycle, dut.u_plan.p2_flags.first_row, dut.u_plan.p2_flags.index, dut.done_seq, dut.u_fetch.head_seq,
                   dut.u_fetch.tail_seq, dut.ref_seq, dut.u_fetch.request_busy, dut.rd_data_ready, dut.rd_data_valid,
                   dut.u_fetch.queue_fill);
      end
      else if (!dut.u_plan.space)
        stall_space <= stall_space + 1;
      else begin
        stall_banks <= stall_banks + 1;
        if (debug != 0 && stall_banks < 40)
          for (int b = 0; b < 4; b++)
            if (!dut.u_plan.bank_ready[b])
              $display("%0d bank stall bank %0d idx %0d first_group %0d even %0d free slots %b need %b", cycle, b,
                       dut.u_plan.p2_flags.index, dut.u_plan.p2_flags.first_group, dut.u_plan.p2_flags.even_row,
                       dut.u_plan.slot_free[b],
                       {dut.u_plan.p2_need[b][1][3].need, dut.u_plan.p2_need[b][1][2].need, dut.u_plan.p2_need[b][1][1].need,
                        dut.u_plan.p2_need[b][1][0].need, dut.u_plan.p2_need[b][0][3].need, dut.u_plan.p2_need[b][0][2].need,
                        dut.u_plan.p2_need[b][0][1].need, dut.u_plan.p2_need[b][0][0].need});
      end
    end
  end

  longint bank_reads;
  longint bank_writes;
  int     most_words;

  // most words one group needs from one bank
  always_ff @(posedge clk) begin
    if (rst_n && dut.u_plan.commit)
      for (int b = 0; b < 4; b++) begin
        int words;
        words = 0;
        for (int n = 0; n < 8; n++)
          words += int'(dut.u_plan.p2_need[b][n / 4][n % 4].need);
        if (words > most_words)
          most_words <= words;
      end
  end
  always_ff @(posedge clk) begin
    if (start) begin
      bank_reads = 0;
      bank_writes = 0;
    end
    if (rst_n && pixels != 0 && !dut.u_plan.finished)
      for (int b = 0; b < 4; b++) begin
        bank_reads += 64'(dut.read_valid[b]);
        bank_writes += 64'(dut.write_valid[b]);
      end
  end

  // throughput
  longint pixels;
  longint first_write;
  longint last_write;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (start)
      pixels <= 0;
    else if (written != 0) begin
      if (pixels == 0)
        first_write <= cycle;
      last_write <= cycle;
      pixels <= pixels + written;
    end
  end

  // tile store rule: reads hit written, unreleased rows only, and a slot is refilled
  // no sooner than nine cycles after its last read
  longint ring_done [4];
  longint ring_tail [4];
  longint ring_head [4];
  longint slot_read [4][18];
  logic [7:0] seen_done [4];
  logic [7:0] seen_tail [4];

  function automatic int capacity(input int ring);
    return ring < 2 ? 18 : 10;
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      ring_done <= '{0, 0, 0, 0};
      ring_tail <= '{0, 0, 0, 0};
      seen_done <= '{0, 0, 0, 0};
      seen_tail <= '{0, 0, 0, 0};
      for (int r = 0; r < 4; r++)
        for (int n = 0; n < 18; n++)
          slot_read[r][n] <= 0;
    end else if (rst_n) begin
      for (int r = 0; r < 4; r++) begin
        ring_done[r] <= ring_done[r] + 8'(dut.done_seq[r] - seen_done[r]);
        ring_tail[r] <= ring_tail[r] + 8'(dut.u_fetch.tail_seq[r] - seen_tail[r]);
        seen_done[r] <= dut.done_seq[r];
        seen_tail[r] <= dut.u_fetch.tail_seq[r];
      end
      for (int b = 0; b < 4; b++) begin
        logic [7:0] a;
        int ring;
        int slot;
        a = dut.read_valid[b] ? dut.read_addr[b] : dut.write_addr[b];
        ring = (a >= 162 ? 2 : 0) + b / 2;
        slot = (a >= 162 ? a - 162 : a) / 9;
        if (dut.read_valid[b]) begin
          longint oldest;
          oldest = ring_tail[ring];
          if (!((slot - (oldest % capacity(ring)) + capacity(ring)) % capacity(ring) < ring_done[ring] - oldest)) begin
            $display("ERROR cycle %0d bank %0d reads slot %0d of ring %0d outside its live rows", cycle, b, slot, ring);
            errors++;
          end
          slot_read[ring][slot] <= cycle;
        end else if (dut.write_valid[b]) begin
          if (cycle - slot_read[ring][slot] < 9 && slot_read[ring][slot] != 0) begin
            $display("ERROR cycle %0d refill of ring %0d slot %0d %0d cycles after a read", cycle, ring, slot,
                     cycle - slot_read[ring][slot]);
            errors++;
          end
        end
      end
    end
  end

  // every word is selected at most seven cycles after its read, so the pixel leaves
  // at most nine cycles after the address
  longint held_read [4][8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (dut.read_valid[b])
        held_read[b][dut.read_slot[b]] <= cycle;
    if (rst_n && dut.u_resample.delay_valid[4]) begin
      for (int i = 0; i < 4; i++) begin
        logic [3:0] parity;
        parity = dut.u_resample.picked.luma_parity[i];
        for (int t = 0; t < 4; t++) begin
          int b;
          int offset;
          int position;
          logic [4:0] window;
          b = 2 * (t < 2 ? parity[3] : parity[2]) + (t % 2 == 0 ? parity[1] : parity[0]);
          window = dut.u_resample.picked.luma_window[b % 2];
          offset = dut.u_resample.picked.luma_offset[i][b % 2];
          position = (3 * window[4:2] + (window[1:0] > 2 ? 2 : window[1:0]) + (offset > 2 ? 2 : offset)) % 24;
          if (cycle - held_read[b][{1'b0, dut.u_resample.picked.luma_row[i][b / 2], 1'(position >= 12)}] > 7) begin
            $display("ERROR cycle %0d luma word of bank %0d is old", cycle, b);
            errors++;
          end
        end
      end
    end
    if (rst_n && dut.u_resample.delay_valid[4]) begin
      if (dut.u_resample.picked.even_row)
        for (int k = 0; k < 2; k++) begin
          logic [3:0] parity;
          parity = dut.u_resample.picked.chroma_parity[k];
          for (int t = 0; t < 4; t++) begin
            int b;
            int position;
            logic [3:0] window;
            b = 2 * (t < 2 ? parity[3] : parity[2]) + (t % 2 == 0 ? parity[1] : parity[0]);
            window = dut.u_resample.picked.chroma_window[b % 2];
            position = (3 * window[3:2] + (window[1:0] > 2 ? 2 : window[1:0])
                        + dut.u_resample.picked.chroma_offset[k][b % 2]) % 12;
            if (cycle - held_read[b][{1'b1, dut.u_resample.picked.chroma_row[k][b / 2], 1'(position >= 6)}] > 7) begin
              $display("ERROR cycle %0d chroma word of bank %0d is old", cycle, b);
              errors++;
            end
          end
        end
    end
  end

  // Every entry that a group needs must hold exactly the word that the group asked for
  // when it is selected, so no entry is overwritten before its last user has selected.
  // The entries are followed by address, captured at the end of the cycle after the read.
  logic [3:0]      capture_valid;
  logic [3:0][2:0] capture_entry;
  logic [3:0][7:0] capture_addr;
  logic [7:0]      entry_addr [4][8];
  logic [3:0][7:0][8:0] committed [$];

  always_ff @(posedge clk) begin
    capture_valid <= dut.read_valid;
    capture_entry <= dut.read_slot;
    capture_addr <= dut.read_addr;
    for (int b = 0; b < 4; b++)
      if (capture_valid[b])
        entry_addr[b][capture_entry[b]] <= capture_addr[b];
    if (start) begin
      committed.delete();
    end else if (rst_n) begin
      if (dut.u_plan.commit) begin
        logic [3:0][7:0][8:0] needs;
        for (int b = 0; b < 4; b++)
          for (int n = 0; n < 8; n++)
            needs[b][n] = {dut.u_plan.p2_need[b][n / 4][n % 4].need, dut.u_plan.p2_need[b][n / 4][n % 4].addr};
        committed.push_back(needs);
      end
      if (dut.u_resample.delay_valid[4]) begin
        logic [3:0][7:0][8:0] needs;
        needs = committed.pop_front();
        for (int b = 0; b < 4; b++)
          for (int n = 0; n < 8; n++)
            if (needs[b][n][8] && entry_addr[b][n] != needs[b][n][7:0]) begin
              $display("ERROR cycle %0d entry %0d of bank %0d holds word %0d, not %0d", cycle, n, b,
                       entry_addr[b][n], needs[b][n][7:0]);
              errors++;
            end
      end
    end
  end

  int debug;

  initial begin
    string path;
    int s;
    int k;
    int tx;
    int ty;
    int centre_x;
    int centre_y;
    int norm;
    longint limit;

    if (!$value$plusargs("width=%d", width)) width = 128;
    if (!$value$plusargs("height=%d", height)) height = 64;
    if (!$value$plusargs("latency=%d", latency)) latency = 200;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 10;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 10;
    if (!$value$plusargs("s=%d", s)) s = 1 << 24;
    if (!$value$plusargs("k=%d", k)) k = 0;
    if (!$value$plusargs("tx=%d", tx)) tx = 0;
    if (!$value$plusargs("ty=%d", ty)) ty = 0;
    if (!$value$plusargs("cx=%d", centre_x)) centre_x = width / 2;
    if (!$value$plusargs("cy=%d", centre_y)) centre_y = height / 2;
    if (!$value$plusargs("norm=%d", norm)) norm = 8;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dir=%s", path)) path = ".";
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    if (!$value$plusargs("restart=%d", restart)) restart = 0;
    void'($urandom(seed));
    if (!$value$plusargs("stride=%d", stride)) stride = ((2 * width + 31) / 32) * 32 + 64;

    cfg = '0;
    cfg.job = JOB_WARP;
    cfg.width = 13'(width);
    cfg.height = 13'(height);
    cfg.cap_y_base = CAP_Y;
    cfg.cap_c_base = CAP_C;
    cfg.out_y_base = OUT_Y;
    cfg.out_c_base = OUT_C;
    cfg.stride_y = 16'(stride);
    cfg.center_x = 13'(centre_x);
    cfg.center_y = 13'(centre_y);
    cfg.norm = 4'(norm);
    first_model.s = s;
    first_model.k = k;
    first_model.tx = tx;
    first_model.ty = ty;
    second_model = first_model;
    if ($value$plusargs("tx2=%d", tx)) second_model.tx = tx;
    if ($value$plusargs("ty2=%d", ty)) second_model.ty = ty;

    for (int i = 0; i < MEM_WORDS; i++)
      dram[i] = 16'hDEAD;
    $readmemh({path, "/cap_y.hex"}, dram, CAP_Y >> 1);
    $readmemh({path, "/cap_c.hex"}, dram, CAP_C >> 1);

    errors = 0;
    cycle = 0;
    pixels = 0;
    last_due = 0;
    kick = 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    kick <= 1'b1;
    @(posedge clk);
    kick <= 1'b0;

    limit = 64'(width) * height * 2 + 200000;
    while (!done && cycle < limit)
      @(posedge clk);
    if (!done)
      begin $display("ERROR no done after %0d cycles", cycle); errors++; end
    if (restart != 0 && restarts == 0)
      begin $display("ERROR no restart"); errors++; end
    if (pixels != 64'(width) * height)
      begin $display("ERROR %0d luma pixels written, not %0d", pixels, width * height); errors++; end
    repeat (4) @(posedge clk);

    $writememh({path, "/out_y.hex"}, dram, OUT_Y >> 1, (OUT_Y >> 1) + height * stride / 2 - 1);
    $writememh({path, "/out_c.hex"}, dram, OUT_C >> 1, (OUT_C >> 1) + height / 2 * stride / 2 - 1);
    $display("FIGURE pixels %0d cycles %0d px_per_cycle %0.4f", pixels, last_write - first_write + 1,
             real'(pixels) / real'(last_write - first_write + 1));
    $display("STALLS empty %0d (pair %0d info %0d) rows %0d space %0d banks %0d", stall_empty, stall_pair, stall_info,
             stall_rows, stall_space, stall_banks);
    $display("BANKS reads %0.3f writes %0.3f per bank and cycle", real'(bank_reads) / 4.0 / real'(last_write - first_write + 1),
             real'(bank_writes) / 4.0 / real'(last_write - first_write + 1));
    $display("BANKS most words of one group in one bank %0d", most_words);
    $display("READS %0d", bank_reads);
    $display("SPLITS %0d rows requested in two bursts at 4 KB", splits);
    $display("FETCHED %0d beats requested", fetched);
    $display("RESULT errors %0d", errors);
    $finish;
  end

endmodule
