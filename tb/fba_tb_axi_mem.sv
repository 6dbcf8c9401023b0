`timescale 1ns/1ps
// AXI4 slave memory of the top-level testbench, with protocol and address checks
module fba_tb_axi_mem #(
  parameter logic [31:0] BASE  = 32'h6000_0000,
  parameter int          BEATS = 32768
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [1:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int DEPTH   = 64;
  localparam int REGIONS = 16;

  logic [255:0] mem [BEATS];

  // settings, written by the bench between jobs
  int          read_latency = 200;
  int          ar_stall_pct = 0;
  int          aw_stall_pct = 0;
  int          w_stall_pct  = 0;
  int          read_error_burst  = 0;
  int          write_error_burst = 0;
  logic [31:0] random_state = 32'h1234_5679;

  // address regions that the current job may touch
  int          region_count = 0;
  logic [31:0] region_base   [REGIONS];
  int          region_stride [REGIONS];
  int          region_bytes  [REGIONS];
  int          region_rows   [REGIONS];
  int          region_id     [REGIONS];
  bit          region_write  [REGIONS];

  // statistics of the current job
  int     errors = 0;
  int     ar_count = 0;
  int     aw_count = 0;
  int     r_beats = 0;
  int     w_beats = 0;
  int     w_beats_by_id [4];
  int     reads_outstanding = 0;
  int     writes_outstanding = 0;
  longint cycle = 0;

  // read bursts, in order per ID
  logic [31:0] read_addr  [4][DEPTH];
  int          read_len   [4][DEPTH];
  longint      read_time  [4][DEPTH];
  bit          read_fault [4][DEPTH];
  int          read_head  [4];
  int          read_count [4];
  int          read_beat  [4];

  // write bursts waiting for data, in AW order
  logic [31:0] write_addr [DEPTH];
  int          write_len  [DEPTH];
  int          write_id   [DEPTH];
  bit          write_fault[DEPTH];
  int          write_head = 0;
  int          write_count = 0;
  int          write_beat = 0;

  // write responses, in order per ID
  longint      resp_time  [4][DEPTH];
  bit          resp_fault [4][DEPTH];
  int          resp_head  [4];
  int          resp_count [4];

  int          burst_reads = 0;
  int          burst_writes = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit stall(int percent);
    return percent > 0 && (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0t axi: %s", $time, message);
  endfunction

  // bench access
  function automatic void poke(int index, logic [255:0] data);
    mem[index] = data;
  endfunction

  function automatic logic [255:0] peek(int index);
    return mem[index];
  endfunction

  function automatic void clear_regions();
    region_count = 0;
  endfunction

  function automatic void add_region(logic [31:0] base, int stride, int bytes, int rows, int id, bit write);
    region_base[region_count]   = base;
    region_stride[region_count] = stride;
    region_bytes[region_count]  = bytes;
    region_rows[region_count]   = rows;
    region_id[region_count]     = id;
    region_write[region_count]  = write;
    region_count++;
  endfunction

  function automatic void clear_counts();
    ar_count = 0;
    aw_count = 0;
    r_beats = 0;
    w_beats = 0;
    burst_reads = 0;
    burst_writes = 0;
    for (int i = 0; i < 4; i++)
      w_beats_by_id[i] = 0;
  endfunction

  function automatic bit in_region(logic [31:0] addr, int id, bit write);
    for (int r = 0; r < region_count; r++) begin
      longint offset;
      offset = longint'(addr) - longint'(region_base[r]);
      if (region_id[r] == id && region_write[r] == write && offset >= 0
          && offset < longint'(region_stride[r]) * region_rows[r]
          && (offset % region_stride[r]) < region_bytes[r])
        return 1;
    end
    return 0;
  endfunction

  function automatic int beat_index(logic [31:0] addr);
    return int'((addr - BASE) >> 5);
  endfunction

  // every beat of a burst lies in one of the job's regions for its ID
  function automatic void check_burst(string kind, int id, logic [31:0] addr, int len, int size, int burst, bit write);
    if (size != 5)
      fail($sformatf("%s size %0d, not 5 (32 bytes)", kind, size));
    if (burst != 1)
      fail($sformatf("%s burst type %0d, not INCR", kind, burst));
    if (addr[4:0] != 0)
      fail($sformatf("%s address %h not 32-byte aligned", kind, addr));
    if (len > 15)
      fail($sformatf("%s length %0d beats, over 16", kind, len + 1));
    if (int'(addr[11:0]) + (len + 1) * 32 > 4096)
      fail($sformatf("%s at %h, %0d beats, crosses a 4 KB boundary", kind, addr, len + 1));
    for (int beat = 0; beat <= len; beat++) begin
      logic [31:0] beat_addr;
      beat_addr = addr + 32 * beat;
      if (beat_addr < BASE || beat_index(beat_addr) >= BEATS) begin
        fail($sformatf("%s ID %0d at %h outside the memory", kind, id, beat_addr));
        break;
      end
      if (!in_region(beat_addr, id, write)) begin
        fail($sformatf("%s ID %0d at %h outside the planes of this job and ID", kind, id, beat_addr));
        break;
      end
    end
  endfunction

  // no handshake and no valid or ready while the core is in reset
  always @(posedge clk) begin
    if (!rst_n && (arvalid || awvalid || wvalid || rready || bready))
      fail("AXI valid or ready high at a clock edge in reset");
  end

  always @(negedge rst_n) begin
    #0.001;
    if (arvalid || awvalid || wvalid || rready || bready)
      fail("AXI valid or ready still high just after rst_n fell");
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        read_head[i] = 0;
        read_count[i] = 0;
        read_beat[i] = 0;
        resp_head[i] = 0;
        resp_count[i] = 0;
      end
      write_head = 0;
      write_count = 0;
      write_beat = 0;
      reads_outstanding = 0;
      writes_outstanding = 0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;

      // readies stay random in reset, so that an ungated valid would complete a handshake
      arready <= next_random() % 2 == 0;
      awready <= next_random() % 2 == 0;
      wready  <= next_random() % 2 == 0;
    end else begin
      // read address
      if (arvalid && arready) begin
        int slot;
        check_burst("read", arid, araddr, arlen, arsize, arburst, 0);
        if (read_count[arid] == DEPTH) begin
          fail("over 64 read bursts outstanding on one ID");
        end else begin
          slot = (read_head[arid] + read_count[arid]) % DEPTH;
          read_addr[arid][slot] = araddr;
          read_len[arid][slot] = arlen;
          read_time[arid][slot] = cycle + read_latency;
          burst_reads++;
          read_fault[arid][slot] = burst_reads == read_error_burst;
          read_count[arid]++;
          reads_outstanding++;
        end
        ar_count++;
        if (reads_outstanding > 32)
          fail($sformatf("%0d read bursts outstanding, over 32", reads_outstanding));
      end

      // write address
      if (awvalid && awready) begin
        int slot;
        check_burst("write", awid, awaddr, awlen, awsize, awburst, 1);
        if (awlen > 3)
          fail($sformatf("write burst of %0d beats, over 4", awlen + 1));
        if (write_count == DEPTH) begin
          fail("over 64 write bursts waiting for data");
        end else begin
          slot = (write_head + write_count) % DEPTH;
          write_addr[slot] = awaddr;
          write_len[slot] = awlen;
          write_id[slot] = awid;
          burst_writes++;
          write_fault[slot] = burst_writes == write_error_burst;
          write_count++;
          writes_outstanding++;
        end
        aw_count++;
      end

      // write data, always for the oldest address
      if (wvalid && wready) begin
        logic [31:0] addr;
        int index;
        int id;
        addr = write_addr[write_head] + 32 * write_beat;
        index = beat_index(addr);
        id = write_id[write_head];
        if (wlast != (write_beat == write_len[write_head]))
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", wlast, write_beat, write_len[write_head] + 1));
        for (int s = 0; s < 16; s++) begin
          if (wstrb[2 * s] != wstrb[2 * s + 1])
            fail($sformatf("write strobe splits sample %0d at %h", s, addr));
          else if (wstrb[2 * s] && wdata[16 * s + 10 +: 6] != 0)
            fail($sformatf("sample %0d at %h written with bits 15:10 = %h", s, addr, wdata[16 * s + 10 +: 6]));
        end
        if (index >= 0 && index < BEATS && addr >= BASE) begin
          for (int b = 0; b < 32; b++)
            if (wstrb[b])
              mem[index][8 * b +: 8] = wdata[8 * b +: 8];
        end
        w_beats++;
        w_beats_by_id[id]++;
        if (write_beat == write_len[write_head]) begin
          int slot;
          slot = (resp_head[id] + resp_count[id]) % DEPTH;
          resp_time[id][slot] = cycle + next_random() % 4;
          resp_fault[id][slot] = write_fault[write_head];
          resp_count[id]++;
          write_head = (write_head + 1) % DEPTH;
          write_count--;
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // read data: any ID whose head burst is due, chosen again after every beat
      if (rvalid && rready) begin
        int id;
        id = rid;
        r_beats++;
        if (read_beat[id] == read_len[id][read_head[id]]) begin
          read_head[id] = (read_head[id] + 1) % DEPTH;
          read_count[id]--;
          read_beat[id] = 0;
          reads_outstanding--;
        end else begin
          read_beat[id]++;
        end
      end
      if (!rvalid || rready) begin
        int first;
        bit found;
        found = 0;
        first = next_random() % 4;
        for (int n = 0; n < 4; n++) begin
          int id;
          id = (first + n) % 4;
          if (!found && read_count[id] > 0 && read_time[id][read_head[id]] <= cycle) begin
            int index;
            found = 1;
            index = beat_index(read_addr[id][read_head[id]] + 32 * read_beat[id]);
            rid <= 2'(id);
            rdata <= index >= 0 && index < BEATS ? mem[index] : '0;
            rresp <= read_fault[id][read_head[id]] ? 2'b10 : 2'b00;
            rlast <= read_beat[id] == read_len[id][read_head[id]];
          end
        end
        rvalid <= found;
      end

      // write responses
      if (bvalid && bready) begin
        resp_head[bid] = (resp_head[bid] + 1) % DEPTH;
        resp_count[bid]--;
        writes_outstanding--;
      end
      if (!bvalid || bready) begin
        int first;
        bit found;
        found = 0;
        first = next_random() % 4;
        for (int n = 0; n < 4; n++) begin
          int id;
          id = (first + n) % 4;
          if (!found && resp_count[id] > 0 && resp_time[id][resp_head[id]] <= cycle) begin
            found = 1;
            bid <= 2'(id);
            bresp <= resp_fault[id][resp_head[id]] ? 2'b10 : 2'b00;
          end
        end
        bvalid <= found;
      end

      // data is taken only for an address already given
      arready <= !stall(ar_stall_pct);
      awready <= !stall(aw_stall_pct);
      wready  <= write_count > 0 && !stall(w_stall_pct);
    end
  end

endmodule
