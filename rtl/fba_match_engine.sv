// Search engine of the matcher. A task first copies its reference block from the store into the block register,
// then slides it over the window held in a ring of 16 window rows, CANDIDATES offsets and one block row a cycle.
// For a fine task the copied block also goes into the ring, and two self-comparison steps give its texture sums.
// The finished sums of each step go to the best-candidate scan, and the task's result goes to the point output.
module fba_match_engine #(
  parameter int CANDIDATES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic [17:0]        sad_threshold,
  input  logic [15:0]        texture_min,

  // current task
  input  logic               task_pending,
  input  logic [8:0]         task_index,
  input  logic               task_fine,
  input  logic               task_last,
  input  logic               task_parity,
  input  logic [13:0]        task_x,
  input  logic [13:0]        task_y,
  output logic               task_advance,
  input  logic               block_ready,
  input  logic [5:0]         window_rows,

  // reference store reads
  output logic               store_read,
  output logic [7:0]         store_addr,
  input  logic [63:0]        store_data,
  output logic               copy_done,

  // window bank reads
  output logic               bank_read,
  output logic [7:0]         bank_addr,
  input  logic [127:0]       bank_data,

  // results
  output logic               finished,
  output logic [1:0][6:0]    window_dx,
  output logic [1:0][6:0]    window_dy,
  output logic               pt_valid,
  input  logic               pt_ready,
  output logic               pt_ok,
  output logic               pt_last,
  output logic [12:0]        pt_x,
  output logic [12:0]        pt_y,
  output logic [7:1]         pt_vx,
  output logic [7:1]         pt_vy
);

  localparam int C = CANDIDATES;
  localparam int RING = C + 15;
  localparam int PASSES_COARSE = (32 + C - 1) / C;
  localparam int PASSES_FINE = (9 + C - 1) / C;

  typedef enum logic [2:0] {E_IDLE, E_LOAD, E_TEXTURE, E_FILL, E_STEP} engine_state_t;
  engine_state_t state;

  // task context
  logic       fine;
  logic [1:0] pass;
  logic [4:0] step;
  logic [3:0] compare;
  logic [5:0] row_last;
  logic [4:0] step_last;
  logic [1:0] pass_last;
  logic       fine_open;
  logic       begin_task;

  // task whose results are in the scan
  logic        result_fine;
  logic        result_parity;
  logic        result_last;
  logic [13:0] result_x;
  logic [13:0] result_y;

  assign begin_task = (state == E_IDLE) & task_pending & block_ready & ~(task_fine & (fine_open | pt_valid));

  assign row_last = fine ? 6'd23 : 6'd46;
  assign step_last = fine ? 5'd8 : 5'd31;
  assign pass_last = fine ? 2'(PASSES_FINE - 1) : 2'(PASSES_COARSE - 1);

  // block copy from the reference store
  logic [2:0]  slot;
  logic        copying;
  logic [5:0]  copy_reads;
  logic        copy_long;
  logic [5:0]  copy_count;
  logic [7:0]  copy_addr;
  logic [7:0]  copy_pointer;
  logic        copy_landing;
  logic [23:0][9:0] copy_buffer;
  logic signed [5:1] copy_pairs;
  logic signed [5:0] copy_avail;
  logic [4:0]  copy_rows;
  logic        copy_emit;
  logic [159:0] copy_row;
  logic        block_loaded;

  always_comb begin
    case (slot)
      3'd1: copy_addr = 8'd42;
      3'd2: copy_addr = 8'd85;
      3'd3: copy_addr = 8'd128;
      3'd4: copy_addr = 8'd170;
      3'd5: copy_addr = 8'd213;
      default: copy_addr = 8'd0;
    endcase
  end

  // Slots 1 and 4 copy 44 words and the others 43. Samples always land and leave in pairs, so the count of
  // waiting samples is held in pairs.
  assign copy_count = copy_long ? 6'd44 : 6'd43;
  assign copy_avail = {copy_pairs, 1'b0};
  assign store_read = copying & (copy_reads != copy_count);
  assign store_addr = copy_pointer;
  assign copy_emit = copy_avail >= 6'sd16;

  // a row starts 8, 6 or 4 samples into the buffer when 16, 18 or 20 samples are waiting
  always_comb begin
    copy_row = '0;
    for (int sample = 0; sample < 16; sample++)
      copy_row[sample*10 +: 10] = copy_buffer[8 - 2 * int'(copy_avail[2:1]) + sample];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      slot <= '0;
      copying <= 1'b0;
      copy_landing <= 1'b0;
    end else begin
      copy_landing <= store_read;
      if (task_advance)
        slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
      if (begin_task)
        copying <= 1'b1;
      else if (copy_emit && copy_rows == 5'd15)
        copying <= 1'b0;
    end
  end

  assign copy_done = copying & copy_emit & (copy_rows == 5'd15);

  always_ff @(posedge clk) begin
    if (state == E_IDLE) begin
      copy_pointer <= copy_addr;
      copy_reads <= '0;
      copy_rows <= '0;
      copy_long <= (slot == 3'd1 || slot == 3'd4);
      case (slot)
        3'd1, 3'd4: copy_pairs <= -5'sd2;
        3'd2, 3'd5: copy_pairs <= -5'sd1;
        default: copy_pairs <= 5'sd0;
      endcase
    end else begin
      if (store_read) begin
        copy_reads <= copy_reads + 6'd1;
        copy_pointer <= copy_pointer + 8'd1;
      end
      if (copy_emit)
        copy_rows <= copy_rows + 5'd1;
      copy_pairs <= copy_pairs - (copy_emit ? 5'sd8 : 5'sd0) + (copy_landing ? 5'sd3 : 5'sd0);
    end
    if (copy_landing) begin
      for (int sample = 0; sample < 18; sample++)
        copy_buffer[sample] <= copy_buffer[sample + 6];
      for (int sample = 0; sample < 6; sample++)
        copy_buffer[18 + sample] <= store_data[sample*10 +: 10];
    end
  end

  // window row feeder
  logic              feeding;
  logic [5:0]        feed_row;
  logic [1:0]        feed_word;
  logic              feed_active;
  logic [1:0]        word_first;
  logic [1:0]        word_last;
  logic              feed_landing;
  logic [1:0]        landing_word;
  logic              landing_last;
  logic              raw_full;
  logic              raw_take;
  logic [3:0]        raw_gclk;
  logic              feed_start;
  logic              filling;
  logic [4:0]        ring_rows;
  logic [6:0]        pass_x;

  assign pass_x = 7'(pass) * 7'(C);

  // words of a window row that the pass compares
  always_comb begin
    logic [6:0] span_end;
    span_end = pass_x + 7'(C) + 7'd14;
    if (fine) begin
      word_first = '0;
      word_last = 2'd1;
    end else begin
      word_first = 2'(pass_x / 7'd12);
      word_last = (span_end > 7'd46) ? 2'd3 : 2'(span_end / 7'd12);
    end
  end

  // While the ring fills, the row that is landing goes into the ring in the next cycle, before the first word of
  // the following row can overwrite it, so that row may start at once.
  assign filling = (state == E_FILL) | ((state == E_LOAD) & ~fine);
  assign feed_start = feeding & ~feed_active & (feed_row <= row_last) & (window_rows > feed_row)
                      & (~raw_full | raw_take) & (~landing_last | (filling & (feed_row <= 6'd16)));
  assign bank_read = feed_start | feed_active;
  assign bank_addr = {feed_row, feed_active ? feed_word : word_first};

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      feed_active <= 1'b0;
      feed_landing <= 1'b0;
      landing_last <= 1'b0;
      raw_full <= 1'b0;
    end else begin
      feed_landing <= bank_read;
      landing_last <= bank_read & ((feed_active ? feed_word : word_first) == word_last);
      if (bank_read) begin
        feed_active <= (feed_active ? feed_word : word_first) != word_last;
      end
      if (landing_last)
        raw_full <= 1'b1;
      else if (raw_take)
        raw_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read) begin
      landing_word <= feed_active ? feed_word : word_first;
      feed_word <= (feed_active ? feed_word : word_first) + 2'd1;
      if ((feed_active ? feed_word : word_first) == word_last)
        feed_row <= feed_row + 6'd1;
    end
    if (state == E_IDLE || (state == E_STEP && compare == 4'd15 && step == step_last) || state == E_TEXTURE)
      feed_row <= '0;
  end

  for (genvar w = 0; w < 4; w++) begin : g_raw
    fba_cg u_cg_raw (.clk(clk), .rst_n(rst_n), .en(feed_landing && landing_word == 2'(w)), .test_en(scan_en),
                     .gclk(raw_gclk[w]));

    logic [119:0] word;

    always_ff @(posedge raw_gclk[w])
      word <= bank_data[119:0];
  end

  // samples of the raw row that this pass compares
  logic [RING*10-1:0] raw_row;
  logic [479:0]       raw_flat;

  assign raw_flat = {g_raw[3].word, g_raw[2].word, g_raw[1].word, g_raw[0].word};

  always_comb begin
    raw_row = '0;
    for (int p = 0; p < PASSES_COARSE; p++)
      if (pass == 2'(p))
        for (int sample = 0; sample < RING; sample++)
          if (p * C + sample < 48)
            raw_row[sample*10 +: 10] = raw_flat[(p * C + sample)*10 +: 10];
  end

  // block register, head row first
  // Rows at odd places hold the complement of their samples. The kit's flops have only an inverting output, so a
  // shift between places of opposite polarity needs no inverter.
  logic [15:0][159:0] block;
  logic [3:0]         block_phase;
  logic               block_shift;
  logic               block_gclk;

  fba_cg u_cg_block (.clk(clk), .rst_n(rst_n), .en(block_shift), .test_en(scan_en), .gclk(block_gclk));

  always_ff @(posedge block_gclk) begin
    for (int r = 0; r < 15; r++)
      block[r] <= ~block[r+1];
    block[15] <= ~(copying ? copy_row : block[0]);
  end

  // ring of window rows, head row first, odd places complemented like the block register
  logic [15:0][RING*10-1:0] ring;
  logic [RING*10-1:0]       ring_tail;
  logic                     ring_shift;
  logic                     ring_gclk;
  logic [RING*10-1:0]       texture_row;

  always_comb begin
    texture_row = '0;
    texture_row[159:0] = copy_row;
    texture_row[169:160] = copy_row[159:150];
  end

  fba_cg u_cg_ring (.clk(clk), .rst_n(rst_n), .en(ring_shift), .test_en(scan_en), .gclk(ring_gclk));

  always_ff @(posedge ring_gclk) begin
    for (int r = 0; r < 15; r++)
      ring[r] <= ~ring[r+1];
    ring[15] <= ~ring_tail;
  end

  // compare launch
  logic replace;
  logic launch;
  logic launch_valid;
  logic launch_first;
  logic launch_last;
  logic fill_take;
  logic step_end;
  logic task_end;

  assign replace = (state == E_STEP) & (block_phase == 4'd0) & (6'(step) + 6'd16 <= row_last);
  assign launch = (state == E_TEXTURE) | ((state == E_STEP) & ~(replace & ~raw_full));
  assign launch_valid = launch & ~((state == E_TEXTURE) & (step == 5'd1) & (compare == 4'd0));
  assign launch_first = (compare == 4'd0) | ((state == E_TEXTURE) & (step == 5'd1) & (compare == 4'd1));
  assign launch_last = compare == 4'd15;
  assign step_end = launch & launch_last;
  assign task_end = (state == E_STEP) & step_end & (step == step_last) & (pass == pass_last);
  assign fill_take = raw_full & (ring_rows != 5'd16) & filling;
  assign raw_take = fill_take | (launch & replace);

  assign ring_shift = launch | fill_take | (copy_emit & fine & (state == E_LOAD));
  assign ring_tail = (state == E_LOAD && fine) ? texture_row : (raw_take ? raw_row : ring[0]);
  assign block_shift = copy_emit | (launch & ~launch_last) | ((state == E_FILL) & (block_phase != 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= E_IDLE;
      feeding <= 1'b0;
      fine_open <= 1'b0;
    end else begin
      case (state)
        E_IDLE: begin
          if (begin_task) begin
            state <= E_LOAD;
            feeding <= ~task_fine;
          end
        end
        E_LOAD: begin
          if (block_loaded && (fine || ring_rows == 5'd16))
            state <= fine ? E_TEXTURE : E_STEP;
        end
        E_TEXTURE: begin
          if (step_end && step == 5'd1) begin
            state <= E_FILL;
            feeding <= 1'b1;
          end
        end
        E_FILL: begin
          if (ring_rows == 5'd16 && block_phase == 4'd0)
            state <= E_STEP;
        end
        E_STEP: begin
          if (step_end && step == step_last) begin
            state <= (pass == pass_last) ? E_IDLE : E_FILL;
            feeding <= pass != pass_last;
          end
        end
        default: state <= E_IDLE;
      endcase
      if (begin_task && task_fine)
        fine_open <= 1'b1;
      else if (finished && result_fine)
        fine_open <= 1'b0;
    end
  end

  assign task_advance = task_end;

  always_ff @(posedge clk) begin
    if (state == E_IDLE) begin
      fine <= task_fine;
      pass <= '0;
      step <= '0;
      compare <= '0;
      ring_rows <= '0;
      block_loaded <= 1'b0;
    end else begin
      if (copy_done)
        block_loaded <= 1'b1;
      if (fill_take || (copy_emit && fine && state == E_LOAD))
        ring_rows <= ring_rows + 5'd1;
      if (launch) begin
        compare <= compare + 4'd1;
        if (launch_last)
          step <= (state == E_TEXTURE && step == 5'd1) || step == step_last ? 5'd0 : step + 5'd1;
      end
      if ((state == E_TEXTURE && step_end && step == 5'd1) || (state == E_STEP && step_end && step == step_last)) begin
        ring_rows <= '0;
        if (state == E_STEP)
          pass <= pass + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_done)
      block_phase <= '0;
    else if (block_shift)
      block_phase <= block_phase + 4'd1;
  end

  // step context through the SAD pipeline
  typedef struct packed {
    logic       texture;
    logic       fine;
    logic       first_step;
    logic       final_step;
    logic [4:0] step;
    logic [1:0] pass;
  } step_context_t;

  step_context_t launch_context;
  step_context_t context1;
  step_context_t context2;
  step_context_t context3;
  step_context_t context4;

  assign launch_context = '{
    texture: state == E_TEXTURE,
    fine: fine,
    first_step: (step == 5'd0) & (pass == 2'd0) & ((state == E_TEXTURE) | ~fine),
    final_step: task_end,
    step: step,
    pass: pass
  };

  always_ff @(posedge clk) begin
    if (launch_valid && launch_last)
      context1 <= launch_context;
    context2 <= context1;
    context3 <= context2;
    context4 <= context3;
  end

  logic                         sums_valid;
  logic [CANDIDATES-1:0][17:0]  sums;

  fba_match_sad #(.CANDIDATES(C)) u_sad (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid      (launch_valid),
    .first      (launch_first),
    .last       (launch_last),
    .window     (ring[0]),
    .block      (block[0]),
    .sums_valid (sums_valid),
    .sums       (sums)
  );

  // best candidate
  logic        scan_capture;
  logic        scan_busy;
  logic [17:0] best_sad;
  logic [4:0]  best_x;
  logic [4:0]  best_y;
  logic        final_pending;
  logic [17:0] texture_h;
  logic [17:0] texture_v;

  assign scan_capture = sums_valid & ~context4.texture;

  fba_match_best #(.CANDIDATES(C), .COARSE_LIMIT(32), .FINE_LIMIT(9)) u_best (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .capture  (scan_capture),
    .restart  ((context4.step == 5'd0) && (context4.pass == 2'd0)),
    .sums     (sums),
    .step_y   (context4.step),
    .step_x   (5'(7'(context4.pass) * 7'(C))),
    .fine     (context4.fine),
    .busy     (scan_busy),
    .best_sad (best_sad),
    .best_x   (best_x),
    .best_y   (best_y)
  );

  always_ff @(posedge clk) begin
    if (sums_valid && context4.texture) begin
      if (context4.step == 5'd0)
        texture_h <= sums[1];
      else
        texture_v <= sums[0];
    end
  end

  // result of a task, taken while the task is still the iterator's current one
  always_ff @(posedge clk) begin
    if (sums_valid && context4.first_step) begin
      result_fine <= fine;
      result_parity <= task_parity;
      result_last <= task_last;
      result_x <= task_x;
      result_y <= task_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      final_pending <= 1'b0;
    else if (scan_capture && context4.final_step)
      final_pending <= 1'b1;
    else if (finished)
      final_pending <= 1'b0;
  end

  assign finished = final_pending & ~scan_busy;

  // coarse vectors, held as cv - 14, so the fine window offset 2 cv - 28 that the window load adds to its
  // origin is the held value shifted
  logic [1:0][5:0] coarse_x;
  logic [1:0][5:0] coarse_y;

  always_ff @(posedge clk) begin
    if (finished && !result_fine) begin
      coarse_x[result_parity] <= {1'b0, best_x} - 6'd14;
      coarse_y[result_parity] <= {1'b0, best_y} - 6'd14;
    end
  end

  assign window_dx[0] = {coarse_x[0], 1'b0};
  assign window_dx[1] = {coarse_x[1], 1'b0};
  assign window_dy[0] = {coarse_y[0], 1'b0};
  assign window_dy[1] = {coarse_y[1], 1'b0};

  // point output
  // The vector is 4 (cv - 16) + 2 (fv - 4), which is even, and the point lies on a 4-pixel grid.
  logic [7:0]  vector_x;
  logic [7:0]  vector_y;
  logic [12:2] point_x;
  logic [12:2] point_y;
  logic [7:1]  point_vx;
  logic [7:1]  point_vy;

  assign vector_x = {coarse_x[result_parity], 2'b00} + {2'b00, best_x, 1'b0} - 8'd16;
  assign vector_y = {coarse_y[result_parity], 2'b00} + {2'b00, best_y, 1'b0} - 8'd16;

  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      pt_valid <= 1'b0;
    else if (finished && result_fine)
      pt_valid <= 1'b1;
    else if (pt_ready)
      pt_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (finished && result_fine) begin
      pt_ok <= (best_sad < sad_threshold)
               && coarse_x[result_parity] != 6'd50 && coarse_x[result_parity] != 6'd17
               && coarse_y[result_parity] != 6'd50 && coarse_y[result_parity] != 6'd17
               && best_x != 5'd0 && best_x != 5'd8 && best_y != 5'd0 && best_y != 5'd8
               && texture_h >= {2'b00, texture_min} && texture_v >= {2'b00, texture_min};
      pt_last <= result_last;
      point_x <= 11'(result_x + 14'd8);
      point_y <= 11'(result_y + 14'd8);
      point_vx <= vector_x[7:1];
      point_vy <= vector_y[7:1];
    end
  end

  assign pt_x = {point_x, 2'b00};
  assign pt_y = {point_y, 2'b00};
  assign pt_vx = point_vx;
  assign pt_vy = point_vy;

endmodule
