// Unit testbench of the block matcher: read clients served from a memory image with random latency and gaps,
// every point checked against the model's expectation, then the pyramid FIFO mode.
module tb_match;
  import fba_pkg::*;

  parameter int CANDIDATES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // device under test
  fba_cfg_t     cfg;
  logic         start;
  logic         done;
  logic         fifo_mode;
  logic         fifo_in_valid;
  logic         fifo_in_ready;
  logic [255:0] fifo_in_data;
  logic         fifo_out_valid;
  logic         fifo_out_ready;
  logic [255:0] fifo_out_data;
  logic [1:0]   req_valid;
  logic [1:0]   req_ready;
  logic [1:0][31:0] req_addr;
  logic [1:0][4:0]  req_beats;
  logic [1:0]   data_valid;
  logic [1:0]   data_ready;
  logic [255:0] rd_data;
  logic         rd_data_last;
  logic         pt_valid;
  logic         pt_ready;
  logic         pt_ok;
  logic         pt_last;
  logic [12:0]  pt_x;
  logic [12:0]  pt_y;
  logic [7:1]   pt_vx;
  logic [7:1]   pt_vy;

  fba_match #(.CANDIDATES(CANDIDATES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg            (cfg),
    .start          (start),
    .done           (done),
    .fifo_mode      (fifo_mode),
    .fifo_in_valid  (fifo_in_valid),
    .fifo_in_ready  (fifo_in_ready),
    .fifo_in_data   (fifo_in_data),
    .fifo_out_valid (fifo_out_valid),
    .fifo_out_ready (fifo_out_ready),
    .fifo_out_data  (fifo_out_data),
    .win_req_valid  (req_valid[0]),
    .win_req_ready  (req_ready[0]),
    .win_req_addr   (req_addr[0]),
    .win_req_beats  (req_beats[0]),
    .win_data_valid (data_valid[0]),
    .win_data_ready (data_ready[0]),
    .ref_req_valid  (req_valid[1]),
    .ref_req_ready  (req_ready[1]),
    .ref_req_addr   (req_addr[1]),
    .ref_req_beats  (req_beats[1]),
    .ref_data_valid (data_valid[1]),
    .ref_data_ready (data_ready[1]),
    .rd_data        (rd_data),
    .rd_data_last   (rd_data_last),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_ok          (pt_ok),
    .pt_last        (pt_last),
    .pt_x           (pt_x),
    .pt_y           (pt_y),
    .pt_vx          (pt_vx),
    .pt_vy          (pt_vy)
  );

  // memory image and settings
  logic [255:0] memory [0:65535];
  int           errors = 0;
  int           latency_max = 40;
  int           gap_percent = 20;
  int           stall_percent = 20;
  int           seed = 1;
  string        dir;

  // request queues of the two clients, data returned in request order per client
  typedef struct {
    int     beat;
    longint due;
  } beat_t;

  beat_t  pending [2][$];
  longint cycle = 0;
  int     page_ends = 0;
  int     owner;
  beat_t  current;
  logic   holding;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int client = 0; client < 2; client++) begin
      if (req_valid[client] && req_ready[client]) begin
        automatic longint due = cycle + 4 + longint'($urandom_range(0, latency_max));
        if (req_addr[client][4:0] != 0 || req_beats[client] == 0 || req_beats[client] > 16
            || (req_addr[client] & 32'hFFF) + 32 * req_beats[client] > 4096) begin
          $display("ERROR client %0d request addr %h beats %0d breaks the burst rules", client + 1,
                   req_addr[client], req_beats[client]);
          errors++;
        end
        if ((req_addr[client] & 32'hFFF) + 32 * req_beats[client] == 4096)
          page_ends++;
        for (int beat = 0; beat < req_beats[client]; beat++)
          pending[client].push_back('{beat: int'(req_addr[client] >> 5) + beat, due: due + beat});
      end
      req_ready[client] <= ($urandom_range(0, 99) >= stall_percent);
    end

    // one beat on the common data bus, held until taken
    if (holding && data_ready[owner]) begin
      holding = 1'b0;
      void'(pending[owner].pop_front());
    end
    if (!holding && $urandom_range(0, 99) >= gap_percent) begin
      automatic int first = $urandom_range(0, 1);
      for (int pick = 0; pick < 2 && !holding; pick++) begin
        automatic int client = (first + pick) % 2;
        if (pending[client].size() != 0 && pending[client][0].due <= cycle) begin
          holding = 1'b1;
          owner = client;
        end
      end
    end
    data_valid <= '0;
    if (holding) begin
      data_valid[owner] <= 1'b1;
      rd_data <= memory[pending[owner][0].beat];
    end else begin
      rd_data <= {8{32'hDEAD_BEEF}};
    end
  end

  assign rd_data_last = 1'b0;

  // points against the expectation
  int expected_count;
  int expected [256][8];
  int received = 0;
  int results = 0;
  longint first_cycle;
  longint done_cycle;

  always @(posedge clk) begin
    pt_ready <= ($urandom_range(0, 99) >= stall_percent);
    if (pt_valid && pt_ready && !fifo_mode) begin
      if (received >= expected_count) begin
        $display("ERROR point %0d beyond the %0d expected", received, expected_count);
        errors++;
      end else if (pt_x != 13'(expected[received][0]) || pt_y != 13'(expected[received][1])
                   || {pt_vx, 1'b0} != 8'(expected[received][2]) || {pt_vy, 1'b0} != 8'(expected[received][3])
                   || pt_ok != 1'(expected[received][4]) || pt_last != (received == expected_count - 1)) begin
        $display("ERROR point %0d: got x %0d y %0d vx %0d vy %0d ok %0d last %0d, expected %0d %0d %0d %0d %0d",
                 received, pt_x, pt_y, $signed({pt_vx, 1'b0}), $signed({pt_vy, 1'b0}), pt_ok, pt_last, expected[received][0],
                 expected[received][1], $signed(8'(expected[received][2])), $signed(8'(expected[received][3])),
                 expected[received][4]);
        errors++;
      end
      received++;
    end

    // fine SAD and texture sums as the engine hands the point over
    if (dut.u_engine.finished && dut.u_engine.result_fine) begin
      if (results < expected_count && (int'(dut.u_engine.best_sad) != expected[results][5]
          || int'(dut.u_engine.texture_h) != expected[results][6]
          || int'(dut.u_engine.texture_v) != expected[results][7])) begin
        $display("ERROR point %0d: sad %0d texture %0d %0d, expected %0d %0d %0d", results, dut.u_engine.best_sad,
                 dut.u_engine.texture_h, dut.u_engine.texture_v, expected[results][5], expected[results][6],
                 expected[results][7]);
        errors++;
      end
      results++;
    end
  end

  // trace of block copies
  bit trace;
  always @(posedge clk) begin
    if (trace && dut.u_engine.copy_done)
      $display("copy task %0d slot %0d fine %0d bx %0d by %0d row0 %h", dut.search_index, dut.u_engine.slot,
               dut.u_engine.fine, dut.search_bx, dut.search_by, dut.u_engine.copy_row);
    if (trace && dut.u_block_fetch.start)
      $display("block load task %0d fine %0d left %0d top %0d", dut.block_index, dut.block_fine,
               $signed(dut.u_block_fetch.left), $signed(dut.u_block_fetch.top));
    if (trace && dut.u_engine.begin_task)
      $display("task %0d fine %0d begins at %0d", dut.search_index, dut.search_fine, cycle);
    if (trace && dut.u_engine.task_end)
      $display("task %0d ends at %0d", dut.search_index, cycle);
    if (trace && dut.u_pack.block_done)
      $display("block done at word %0d", dut.u_pack.write_addr);
  end

  // pyramid FIFO mode
  int fifo_sent = 0;
  int fifo_taken = 0;
  int fifo_bubbles = 0;

  task automatic fifo_test(input int beats, input int pace);
    logic [255:0] sent [$];
    int limit;
    fifo_mode = 1'b1;
    fifo_sent = 0;
    fifo_taken = 0;
    @(posedge clk);
    while (fifo_taken < beats) begin
      @(negedge clk);
      // the pyramid keeps at most 256 beats requested and not yet consumed
      fifo_in_valid = (fifo_sent < beats) && (fifo_sent - fifo_taken < 256) && ($urandom_range(0, 99) >= 30);
      for (int word = 0; word < 8; word++)
        fifo_in_data[word*32 +: 32] = $urandom;
      fifo_out_ready = (pace == 0) ? 1'b1 : ($urandom_range(0, pace - 1) == 0);
      @(posedge clk);
      if (fifo_in_valid && fifo_in_ready) begin
        sent.push_back(fifo_in_data);
        fifo_sent++;
      end
      if (fifo_out_valid && fifo_out_ready) begin
        automatic logic [255:0] want = sent.pop_front();
        for (int lane = 0; lane < 16; lane++)
          if (fifo_out_data[lane*16 +: 16] != {6'd0, want[lane*16 +: 10]}) begin
            $display("ERROR FIFO beat %0d lane %0d: got %h expected %h", fifo_taken, lane,
                     fifo_out_data[lane*16 +: 16], want[lane*16 +: 10]);
            errors++;
          end
        fifo_taken++;
      end else if (fifo_out_ready && sent.size() > 3) begin
        fifo_bubbles++;
      end
    end
    fifo_in_valid = 1'b0;
    fifo_mode = 1'b0;
    @(posedge clk);
  endtask

  // run
  initial begin
    int file;
    int beats;
    int code;
    int fields [17];
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("latency=%d", latency_max));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stalls=%d", stall_percent));
    void'($urandom(seed));

    file = $fopen({dir, "/settings.txt"}, "r");
    for (int field = 0; field < 17; field++)
      code = $fscanf(file, "%d", fields[field]);
    $fclose(file);
    beats = fields[16];
    $readmemh({dir, "/memory.hex"}, memory, 0, beats - 1);

    file = $fopen({dir, "/expected.txt"}, "r");
    code = $fscanf(file, "%d", expected_count);
    for (int point = 0; point < expected_count; point++)
      for (int field = 0; field < 8; field++)
        code = $fscanf(file, "%d", expected[point][field]);
    $fclose(file);

    cfg = '0;
    cfg.width = 13'(fields[0]);
    cfg.height = 13'(fields[1]);
    cfg.ref_l1_base = fields[2];
    cfg.ref_l2_base = fields[3];
    cfg.cap_l1_base = fields[4];
    cfg.cap_l2_base = fields[5];
    cfg.stride_l1 = 16'(fields[6]);
    cfg.stride_l2 = 16'(fields[7]);
    cfg.grid_origin_x = 10'(fields[8]);
    cfg.grid_origin_y = 10'(fields[9]);
    cfg.grid_step_x = 8'(fields[10]);
    cfg.grid_step_y = 8'(fields[11]);
    cfg.grid_count_x = 5'(fields[12]);
    cfg.grid_count_y = 4'(fields[13]);
    cfg.sad_threshold = 18'(fields[14]);
    cfg.texture_min = 16'(fields[15]);

    start = 1'b0;
    fifo_mode = 1'b0;
    fifo_in_valid = 1'b0;
    fifo_in_data = '0;
    fifo_out_ready = 1'b0;
    holding = 1'b0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // pyramid FIFO first, as in a job
    fifo_test(700, 0);
    fifo_test(600, 4);
    if (fifo_bubbles != 0) begin
      $display("ERROR FIFO output idle in %0d cycles while data was waiting", fifo_bubbles);
      errors++;
    end

    // matching
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    first_cycle = cycle;
    fork
      begin
        while (!done) @(posedge clk);
      end
      begin
        repeat (3000 * expected_count + 20000) @(posedge clk);
        $display("ERROR timeout after %0d of %0d points", received, expected_count);
        errors++;
      end
    join_any
    done_cycle = cycle;
    repeat (10) @(posedge clk);
    if (received != expected_count) begin
      $display("ERROR %0d points received, %0d expected", received, expected_count);
      errors++;
    end
    $display("matching %0d points in %0d cycles, %0d per point, CANDIDATES %0d, %0d bursts end at a 4 KB page",
             expected_count, done_cycle - first_cycle, (done_cycle - first_cycle) / expected_count, CANDIDATES,
             page_ends);
    if (errors == 0)
      $display("PASS %s", dir);
    else
      $display("FAIL %s: %0d errors", dir, errors);
    $finish;
  end

endmodule
