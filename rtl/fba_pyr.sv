// Pyramid builder: 5x5 box filter, rounded division by 25 and 2:1 decimation of the luma to L1 and L2.
// We read the frame in vertical strips of up to 256 columns, top to bottom, one quad of 4 pixels a step,
// and keep the strip's last four rows raw in the line store. On every second row each column's five
// samples are summed, a window of column sums gives the L1 outputs, and their 5-wide sums are folded
// into the L2 partial sums that the line store also holds. The last row of a strip is read twice, so the
// bottom L1 row is formed like any other.
module fba_pyr
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  logic         start,
  input  logic         sel_ref,
  output logic         done,
  output logic         accept_quad,
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [31:0]  rd_req_addr,
  output logic [4:0]   rd_req_beats,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         l1_valid,
  input  logic         l1_ready,
  output logic [31:0]  l1_addr,
  output logic [255:0] l1_data,
  output logic [31:0]  l1_strb,
  output logic         l1_last,
  output logic         l2_valid,
  input  logic         l2_ready,
  output logic [31:0]  l2_addr,
  output logic [255:0] l2_data,
  output logic [31:0]  l2_strb,
  output logic         l2_last
);

  localparam logic [5:0] PARTIAL_BASE = 6'd44;
  localparam logic [4:0] FLUSH_STEPS  = 5'd16;

  // strip geometry
  typedef struct packed {
    logic [12:0] start;
    logic [6:0]  quads;
    logic [6:0]  low;
    logic [6:1]  high;
    logic [10:0] x_end;
    logic        left;
    logic        right;
  } strip_t;

  // flags that travel with every quad
  typedef struct packed {
    logic       valid;
    logic       complete;
    logic       top;
    logic       bottom;
    logic       odd;
    logic       first;
    logic       last;
    logic       left;
    logic       right;
    logic       kept;
    logic       kept_last;
    logic [5:0] quad;
    logic [2:0] lane;
  } quad_t;

  // The limits are per-job constants: a strip is the last one if it starts at or after right_from, and the
  // strip after it is the last one if it starts at or after last_from.
  function automatic strip_t strip_of(input logic [12:0] first_column, input logic [10:0] first_x,
                                      input logic [12:0] width, input logic [12:0] right_from);
    strip_t strip;
    logic [12:0] columns;
    strip.start = first_column;
    strip.left = (first_column == 13'd0);
    strip.right = (first_column >= right_from);
    columns = strip.right ? width - first_column : 13'd256;
    strip.quads = columns[8:2];
    strip.x_end = strip.right ? width[12:2] : first_column[12:2] + 11'd62;
    strip.low = 7'(first_x - {1'b0, first_column[12:2]});
    strip.high = strip.right ? strip.quads[6:1] : 6'd31;
    return strip;
  endfunction

  // Bit 0 of the high limit is bit 0 of quads, because the last strip ends at its quads and every other
  // strip has 64 quads and ends at 62.
  function automatic logic [6:0] high_of(input strip_t strip);
    return {strip.high, strip.quads[0]};
  endfunction

  // Interior strips step by 240 columns; the last one is moved left so that it still fetches 244 to 256.
  function automatic logic [12:0] next_start(input logic [12:0] first_column, input logic [12:0] last_from,
                                             input logic [12:0] last_start);
    return (first_column >= last_from) ? last_start : first_column + 13'd240;
  endfunction

  function automatic logic [4:0] beats_of(input logic [12:0] first_column, input logic [12:0] width,
                                          input logic [12:0] right_from);
    logic [12:0] columns;
    columns = (first_column >= right_from) ? width - first_column + 13'd15 : 13'd271;
    return columns[8:4];
  endfunction

  // Adds with the upper 7 bits formed for both carries out of the lower 8, which halves the carry chain.
  // Every sum in this unit fits in 15 bits.
  function automatic logic [14:0] add_split(input logic [14:0] left, input logic [14:0] right);
    logic [8:0] low;
    logic [6:0] high_0;
    logic [6:0] high_1;
    low = {1'b0, left[7:0]} + {1'b0, right[7:0]};
    high_0 = left[14:8] + right[14:8];
    high_1 = left[14:8] + right[14:8] + 7'd1;
    return {low[8] ? high_1 : high_0, low[7:0]};
  endfunction

  // three operands, carry-save first
  function automatic logic [14:0] add3_split(input logic [14:0] first, input logic [14:0] second,
                                             input logic [14:0] third);
    logic [14:0] save;
    logic [14:0] carry;
    save = first ^ second ^ third;
    carry = {(first[13:0] & second[13:0]) | (first[13:0] & third[13:0]) | (second[13:0] & third[13:0]), 1'b0};
    return add_split(save, carry);
  endfunction

  // job registers
  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_RUN,
    S_FLUSH,
    S_DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  setup_count;
  logic [4:0]  flush_count;
  logic        use_ref;
  logic [31:5] luma_beat;
  logic [31:5] l1_beat;
  logic [31:5] l2_beat;
  logic [31:0] luma_base;
  logic [31:0] l1_base;
  logic [31:0] l2_base;
  logic [12:0] width;
  logic [12:0] height;
  logic        advance;
  logic        drained;

  logic [12:0] right_from;
  logic [12:0] last_from;
  logic [12:4] last_start_upper;
  logic [12:0] last_start;

  assign width = cfg.width;
  assign height = cfg.height;

  // strip limits of the frame
  always_ff @(posedge clk) begin
    right_from <= (width > 13'd256) ? width - 13'd256 : 13'd0;
    last_from <= (width > 13'd496) ? width - 13'd496 : 13'd0;
    last_start_upper <= 9'((width - 13'd241) >> 4);
  end

  assign last_start = {last_start_upper, 4'd0};

  // plane bases of the job, settled before the first setup cycle ends, and 32-byte aligned
  always_ff @(posedge clk) begin
    luma_beat <= use_ref ? cfg.ref_y_base[31:5] : cfg.cap_y_base[31:5];
    l1_beat <= use_ref ? cfg.ref_l1_base[31:5] : cfg.cap_l1_base[31:5];
    l2_beat <= use_ref ? cfg.ref_l2_base[31:5] : cfg.cap_l2_base[31:5];
  end

  assign luma_base = {luma_beat, 5'd0};
  assign l1_base = {l1_beat, 5'd0};
  assign l2_base = {l2_beat, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      setup_count <= '0;
      flush_count <= '0;
      use_ref <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_SETUP;
            setup_count <= '0;
            use_ref <= sel_ref;
          end
        end
        S_SETUP: begin
          setup_count <= setup_count + 2'd1;
          if (setup_count == 2'd3) begin
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (frame_end) begin
            state <= S_FLUSH;
            flush_count <= '0;
          end
        end
        S_FLUSH: begin
          if (advance) begin
            flush_count <= flush_count + 5'd1;
            if (flush_count == FLUSH_STEPS - 5'd1) begin
              state <= S_DRAIN;
            end
          end
        end
        S_DRAIN: begin
          if (drained) begin
            state <= S_IDLE;
            done <= 1'b1;
          end
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  // strip parameters, the next strip's prepared while the current one runs
  strip_t      strip;
  strip_t      next_strip;
  logic [3:0]  next_groups;
  logic [3:0]  next_six;
  logic [2:0]  next_pad;
  logic [3:0]  groups;
  logic [3:0]  six;
  logic [2:0]  pad;
  logic [6:0]  next_five;
  logic        strip_change;
  logic [12:0] following_start;

  assign next_five = {3'd0, next_groups} * 7'd5;

  // Each step of the preparation has its own register, because a strip lasts thousands of cycles.
  always_ff @(posedge clk) begin
    following_start <= (state == S_SETUP) ? 13'd0 : next_start(strip.start, last_from, last_start);
    next_strip <= strip_of(following_start, (state == S_SETUP) ? 11'd0 : strip.x_end, width, right_from);
    next_groups <= 4'((next_strip.quads + 7'd5) / 7'd6);
  end

  assign next_six = (next_strip.quads >= next_five) ? 4'(next_strip.quads - next_five) : 4'd0;
  assign next_pad = (next_five > next_strip.quads) ? 3'(next_five - next_strip.quads) : 3'd0;

  always_ff @(posedge clk) begin
    if ((state == S_SETUP && setup_count == 2'd3) || strip_change) begin
      strip <= next_strip;
      groups <= next_groups;
      six <= next_six;
      pad <= next_pad;
    end
  end

  // step sequencer
  // A row is cut into groups of 6 or 5 quads, one line-store word each. A group's first step writes the
  // previous group's word and its next four steps read the four stored rows, so a group never takes
  // fewer than five steps; a shorter last group is padded with steps that take no input.
  logic [12:0] row;
  logic [3:0]  group;
  logic [2:0]  group_step;
  logic [5:0]  quad;
  logic        have_word;
  logic [5:0]  held_addr;
  logic [2:0]  lanes;
  logic [2:0]  steps;
  logic        real_step;
  logic        group_end;
  logic        row_end;
  logic        row_complete;
  logic        frame_end;
  logic        need_input;
  logic        l1_block;
  logic        l2_block;
  logic        fold_wait;
  quad_t       step_flags;

  assign lanes = (group < six) ? 3'd6 : (group == groups - 4'd1) ? 3'd5 - pad : 3'd5;
  assign steps = (group < six) ? 3'd6 : 3'd5;
  assign real_step = (state == S_RUN) & (group_step < lanes);
  assign group_end = (group_step == steps - 3'd1);
  assign row_end = group_end & (group == groups - 4'd1);
  assign row_complete = ~row[0] & (row != 13'd0);
  assign frame_end = advance & (state == S_RUN) & row_end & (row == height) & strip.right;
  assign strip_change = advance & (state == S_RUN) & row_end & (row == height) & ~strip.right;
  assign need_input = real_step;
  assign advance = ((state == S_RUN) | (state == S_FLUSH)) & (~need_input | in_valid) & ~l1_block & ~l2_block
                   & ~fold_wait;

  // The step counters are cleared in setup and used only in a run, so they need no reset.
  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      row <= '0;
      group <= '0;
      group_step <= '0;
      quad <= '0;
      have_word <= 1'b0;
    end else if (advance && state == S_RUN) begin
      group_step <= group_end ? 3'd0 : group_step + 3'd1;
      if (real_step) begin
        quad <= row_end ? 6'd0 : quad + 6'd1;
      end else if (row_end) begin
        quad <= 6'd0;
      end
      if (group_end) begin
        group <= row_end ? 4'd0 : group + 4'd1;
      end
      if (row_end) begin
        row <= (row == height) ? 13'd0 : row + 13'd1;
      end
      if (group_step == 3'd0) begin
        held_addr <= {4'd0, row[1:0]} * 6'd11 + {2'd0, group};
        have_word <= 1'b1;
      end
    end
  end

  always_comb begin
    step_flags = '0;
    if (state == S_RUN) begin
      step_flags.valid = real_step;
      step_flags.complete = row_complete;
      step_flags.top = (row == 13'd2);
      step_flags.bottom = (row == height);
      step_flags.odd = (row[1:0] == 2'd0);
      step_flags.first = (quad == 6'd0);
      step_flags.last = ({1'b0, quad} == strip.quads - 7'd1);
      step_flags.left = strip.left;
      step_flags.right = strip.right;
      step_flags.kept = ({1'b0, quad} >= strip.low) & ({1'b0, quad} < high_of(strip));
      step_flags.kept_last = ({1'b0, quad} == high_of(strip) - 7'd1);
      step_flags.quad = quad;
      step_flags.lane = group_step;
    end
  end

  // input quads
  logic [1:0]      beat_quad;
  logic [3:0][9:0] input_quad;

  assign beat_quad = quad[1:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      input_quad[i] = in_data[64 * beat_quad + 16 * i +: 10];
    end
  end

  assign in_ready = advance & need_input & ((beat_quad == 2'd3) | step_flags.last);
  assign accept_quad = advance & need_input;

  // read requests
  // The fetcher runs ahead of the sequencer by up to the 256 beats of the input buffer. It walks the same
  // strips and rows, the last row of each strip twice, and splits a row's burst at a 4 KB boundary.
  logic        fetch_active;
  logic [12:0] fetch_start;
  logic [12:0] fetch_next_start;
  logic [12:0] fetch_row;
  logic [31:0] fetch_row_addr;
  logic [16:1] fetch_strip_low;
  logic [31:1] fetch_strip_addr;
  logic [31:0] fetch_next_row_addr;
  logic [16:0] fetch_low_sum;
  logic [1:0]  fetch_wait;
  logic [31:0] fetch_addr;
  logic [4:0]  fetch_left;
  logic [12:0] fetch_to_boundary;
  logic [4:0]  burst_limit;
  logic [4:0]  burst;
  logic        burst_whole;
  logic        room;
  logic [31:12] fetch_split_page;
  logic [4:0]  fetch_split_left;
  logic        fetch_row_end;
  logic        fetch_row_last;
  logic        fetch_strip_last;
  logic [4:0]  fetch_row_beats;
  logic [4:0]  fetch_next_beats;
  logic [8:0]  outstanding;
  logic        request;
  logic        consume;
  logic        consumed;

  assign fetch_to_boundary = 13'h1000 - {1'b0, fetch_addr[11:0]};
  assign burst_limit = (fetch_to_boundary[12:5] < {3'd0, fetch_left}) ? fetch_to_boundary[9:5] : fetch_left;
  assign rd_req_valid = fetch_active & (fetch_wait == 2'd0) & room;
  assign rd_req_addr = fetch_addr;
  assign rd_req_beats = burst;
  assign request = rd_req_valid & rd_req_ready;
  assign consume = in_valid & in_ready;

  // next request, registered in the two cycles that follow every request
  // A burst is cut short only at a 4 KB boundary, so the rest of the row starts on the next one.
  always_ff @(posedge clk) begin
    burst <= burst_limit;
    burst_whole <= (burst_limit == fetch_left);
    room <= ({1'b0, outstanding} + {5'd0, burst} <= 10'd256);
    fetch_split_page <= fetch_addr[31:12] + 20'd1;
    fetch_split_left <= fetch_left - burst;
    fetch_row_end <= (fetch_row == height);
    fetch_row_last <= (fetch_row + 13'd1 == height);
    fetch_strip_last <= (fetch_start >= right_from);
    fetch_row_beats <= beats_of(fetch_start, width, right_from);
    fetch_next_beats <= beats_of(fetch_next_start, width, right_from);
  end

  always_ff @(posedge clk) begin
    fetch_next_start <= next_start(fetch_start, last_from, last_start);
    fetch_strip_low <= {1'b0, luma_base[15:1]} + {3'd0, fetch_next_start};
    fetch_strip_addr <= {luma_base[31:16] + {15'd0, fetch_strip_low[16]}, fetch_strip_low[15:1]};
    fetch_low_sum <= {1'b0, fetch_row_addr[15:0]} + {1'b0, cfg.stride_y};
    fetch_next_row_addr <= {fetch_row_addr[31:16] + {15'd0, fetch_low_sum[16]}, fetch_low_sum[15:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_wait <= '0;
      outstanding <= '0;
      consumed <= 1'b0;
    end else begin
      // The next request's burst, room and addresses are registered from this one's, so requests wait
      // two cycles. Consumed beats are counted a cycle late, which only makes the room check stricter.
      if (request) begin
        fetch_wait <= 2'd2;
      end else if (fetch_wait != 2'd0) begin
        fetch_wait <= fetch_wait - 2'd1;
      end
      if (state == S_SETUP && setup_count == 2'd3) begin
        fetch_active <= 1'b1;
      end else if (request && burst_whole && fetch_row_end && fetch_strip_last) begin
        fetch_active <= 1'b0;
      end
      consumed <= consume;
      outstanding <= outstanding + (request ? {4'd0, burst} : 9'd0) - {8'd0, consumed};
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      fetch_start <= '0;
      fetch_row <= '0;
      fetch_row_addr <= luma_base;
      fetch_addr <= luma_base;
      fetch_left <= beats_of(13'd0, width, right_from);
    end else if (request) begin
      if (!burst_whole) begin
        fetch_addr <= {fetch_split_page, 12'd0};
        fetch_left <= fetch_split_left;
      end else if (fetch_row_end) begin
        fetch_start <= fetch_next_start;
        fetch_row <= '0;
        fetch_row_addr <= {fetch_strip_addr, 1'b0};
        fetch_addr <= {fetch_strip_addr, 1'b0};
        fetch_left <= fetch_next_beats;
      end else begin
        fetch_row <= fetch_row + 13'd1;
        if (!fetch_row_last) begin
          fetch_row_addr <= fetch_next_row_addr;
          fetch_addr <= fetch_next_row_addr;
        end else begin
          fetch_addr <= fetch_row_addr;
        end
        fetch_left <= fetch_row_beats;
      end
    end
  end

  // line store
  // Words 0 to 43 hold four raw rows, 11 words a row and 24 samples to a word, in slot row mod 4.
  // Words 44 to 51 hold the L2 partial sums, two 15-bit sums for each of 8 L2 columns.
  logic         raw_read;
  logic         raw_write;
  logic         raw_access;
  logic [1:0]   read_stage;
  logic [1:0]   read_slot;
  logic [5:0]   raw_addr;
  logic         partial_read;
  logic         partial_write;
  logic         partial_access;
  logic [5:0]   partial_addr;
  logic         line_ce;
  logic         line_we;
  logic [5:0]   line_addr;
  logic [255:0] line_wdata;
  logic [255:0] line_rdata;
  logic [5:0][39:0] collect;
  logic [239:0] partial_word;

  assign read_stage = 2'(group_step - 3'd1);
  assign read_slot = (row < 13'd4) ? {1'b0, read_stage == 2'd3} : row[1:0] + read_stage;
  assign raw_read = advance & (state == S_RUN) & row_complete & (group_step != 3'd0) & (group_step < 3'd5);
  assign raw_write = advance & (state == S_RUN) & have_word & (group_step == 3'd0);
  assign raw_access = raw_read | raw_write;
  assign raw_addr = raw_write ? held_addr : {4'd0, read_slot} * 6'd11 + {2'd0, group};

  assign line_ce = raw_access | partial_access;
  assign line_we = raw_write | partial_write;
  assign line_addr = raw_access ? raw_addr : partial_addr;
  assign line_wdata = raw_write ? {16'd0, collect} : {16'd0, partial_word};

  fba_sram_64x256 u_line (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (line_ce),
    .we      (line_we),
    .addr    (line_addr),
    .wdata   (line_wdata),
    .rdata   (line_rdata)
  );

  // stored row words, one register for each of the four summing stages
  // A word is read in the step where its stage takes the last quad of the previous word, and the stage
  // takes its first quad straight from the macro in the next cycle, so the four stages are one step apart.
  logic [3:0]       word_clk;
  logic [3:0][5:0][39:0] words;
  logic [3:0]       fresh;

  // one flag for each stage, set in the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        fresh[j] <= raw_read & (read_stage == 2'(j));
      end
    end
  end

  // The gates are the load enables of these registers.
  for (genvar j = 0; j < 4; j++) begin : g_word
    fba_cg u_cg_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (fresh[j]),
      .test_en (scan_en),
      .gclk    (word_clk[j])
    );

    logic [5:0][39:0] word;

    always_ff @(posedge word_clk[j]) begin
      word <= line_rdata[239:0];
    end

    assign words[j] = word;
  end

  // column sums, one stored row added a step
  logic             step_clk;
  logic [3:0][9:0]  delayed_quad;
  logic [3:0][9:0]  aligned_quad;
  logic [3:0][10:0] sum_a;
  logic [3:0][11:0] sum_b;
  logic [3:0][11:0] sum_c;
  logic [3:0][12:0] column_sum;
  logic [3:0][39:0] stage_data;
  quad_t            flags_0;
  quad_t            flags_1;
  quad_t            flags_a;
  quad_t            flags_b;
  quad_t            flags_c;
  quad_t            flags_d;

  fba_cg u_cg_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  assign stage_data[0] = fresh[0] ? line_rdata[39:0] : words[0][flags_1.lane];
  assign stage_data[1] = fresh[1] ? line_rdata[39:0] : words[1][flags_a.lane];
  assign stage_data[2] = fresh[2] ? line_rdata[39:0] : words[2][flags_b.lane];
  assign stage_data[3] = fresh[3] ? line_rdata[39:0] : words[3][flags_c.lane];

  // Registers of the step group load on every tick of the gated clock, which ticks only on advance.
  // Only the valid flags are reset, because every other flag matters only with its valid.
  always_ff @(posedge step_clk) begin
    flags_0 <= step_flags;
    flags_1 <= flags_0;
    flags_a <= flags_1;
    flags_b <= flags_a;
    flags_c <= flags_b;
    flags_d <= flags_c;
    if (!rst_n) begin
      flags_0.valid <= 1'b0;
      flags_1.valid <= 1'b0;
      flags_a.valid <= 1'b0;
      flags_b.valid <= 1'b0;
      flags_c.valid <= 1'b0;
      flags_d.valid <= 1'b0;
    end
  end

  // The stored samples come late, from the macro or through the lane select, so the stages use split adders.
  always_ff @(posedge step_clk) begin
    if (real_step) begin
      collect[group_step] <= input_quad;
    end
    delayed_quad <= input_quad;
    aligned_quad <= delayed_quad;
    for (int i = 0; i < 4; i++) begin
      sum_a[i] <= 11'(add_split({5'd0, aligned_quad[i]}, {5'd0, stage_data[0][10 * i +: 10]}));
      sum_b[i] <= 12'(add_split({4'd0, sum_a[i]}, {5'd0, stage_data[1][10 * i +: 10]}));
      sum_c[i] <= 12'(add_split({3'd0, sum_b[i]}, {5'd0, stage_data[2][10 * i +: 10]}));
      column_sum[i] <= 13'(add_split({3'd0, sum_c[i]}, {5'd0, stage_data[3][10 * i +: 10]}));
    end
  end

  // L1 window: the previous quad's column sums and two of the quad before, with the new quad's first
  // column, give the two even outputs of the previous quad; edge columns are replicated at the frame edge
  logic [3:0][12:0] window;
  logic [13:0]      window_low;
  logic [13:0]      window_high;
  quad_t            flags_window;
  logic [13:0]      columns_left;
  logic [12:0]      column_p4;
  logic [1:0][14:0] box_sum;
  quad_t            flags_sum;
  logic             edge_right;

  assign column_p4 = edge_right ? window[3] : column_sum[0];

  always_ff @(posedge step_clk) begin
    flags_window <= flags_d;
    flags_sum <= flags_window;
    if (!rst_n) begin
      flags_window.valid <= 1'b0;
      flags_sum.valid <= 1'b0;
    end
  end

  always_ff @(posedge step_clk) begin
    window <= column_sum;
    window_low <= {1'b0, column_sum[0]} + {1'b0, column_sum[1]};
    window_high <= {1'b0, column_sum[2]} + {1'b0, column_sum[3]};
    columns_left <= (flags_d.first & flags_d.left) ? {column_sum[0], 1'b0} : window_high;
    edge_right <= flags_d.last & flags_d.right;
    box_sum[0] <= add3_split({1'b0, columns_left}, {1'b0, window_low}, {2'd0, window[2]});
    box_sum[1] <= add3_split({1'b0, window_low}, {1'b0, window_high}, {2'd0, column_p4});
  end

  // L1 division
  logic [1:0][9:0] level1;
  quad_t           flags_divide;
  quad_t           flags_l1;

  fba_pyr_div25 u_div_l1_even (
    .clk      (step_clk),
    .en       (1'b1),
    .total    (box_sum[0]),
    .quotient (level1[0])
  );

  fba_pyr_div25 u_div_l1_odd (
    .clk      (step_clk),
    .en       (1'b1),
    .total    (box_sum[1]),
    .quotient (level1[1])
  );

  always_ff @(posedge step_clk) begin
    flags_divide <= flags_sum;
    flags_l1 <= flags_divide;
    if (!rst_n) begin
      flags_divide.valid <= 1'b0;
      flags_l1.valid <= 1'b0;
    end
  end

  // L1 output
  // The row addresses and their upper bits plus one are prepared ahead, so a sample's address is an
  // 8-bit add and a select.
  logic [16:0] l1_strip_low;
  logic [31:0] l1_strip_addr;
  logic [16:0] l1_row_low;
  logic [23:0] l1_strip_high;
  logic [31:0] l1_row_next;
  logic [23:0] l1_row_next_high;
  logic [31:0] l1_row_addr;
  logic [23:0] l1_row_high;
  logic [8:0]  l1_offset;
  logic [31:0] l1_byte_addr;
  logic        l1_push;
  logic        l1_idle;

  // The 32-bit adds take two cycles, low half first, which the rows and strips leave plenty of time for.
  always_ff @(posedge clk) begin
    l1_strip_low <= {1'b0, l1_base[15:0]} + {4'd0, strip.start};
    l1_strip_addr <= {l1_base[31:16] + {15'd0, l1_strip_low[16]}, l1_strip_low[15:0]};
    l1_strip_high <= l1_strip_addr[31:8] + 24'd1;
    l1_row_low <= {1'b0, l1_row_addr[15:0]} + {1'b0, cfg.stride_l1};
    l1_row_next <= {l1_row_addr[31:16] + {15'd0, l1_row_low[16]}, l1_row_low[15:0]};
    l1_row_next_high <= l1_row_next[31:8] + 24'd1;
  end

  always_ff @(posedge clk) begin
    if (advance && flags_divide.valid && flags_divide.complete && flags_divide.first) begin
      l1_row_addr <= flags_divide.top ? l1_strip_addr : l1_row_next;
      l1_row_high <= flags_divide.top ? l1_strip_high : l1_row_next_high;
    end
  end

  assign l1_offset = {1'b0, l1_row_addr[7:0]} + {1'b0, flags_l1.quad, 2'd0};
  assign l1_byte_addr = {l1_offset[8] ? l1_row_high : l1_row_addr[31:8], l1_offset[7:0]};

  assign l1_push = flags_l1.valid & flags_l1.complete & flags_l1.kept;

  fba_pyr_pack #(.PAIRED_KEEP(1'b1)) u_pack_l1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (l1_push),
    .step        (advance),
    .keep        (2'b11),
    .sample_even (level1[0]),
    .sample_odd  (level1[1]),
    .byte_addr   (l1_byte_addr),
    .segment_end (flags_l1.kept_last),
    .blocked     (l1_block),
    .idle        (l1_idle),
    .out_valid   (l1_valid),
    .out_ready   (l1_ready),
    .out_addr    (l1_addr),
    .out_data    (l1_data),
    .out_strb    (l1_strb),
    .out_last    (l1_last)
  );

  // L2 horizontal sums: the same window one level down, one sum for each L1 pair
  logic [1:0][9:0] pair;
  logic [1:0][9:0] pair_old;
  quad_t           flags_pair;
  logic [9:0]      sample_m2;
  logic [9:0]      sample_m1;
  logic [9:0]      sample_p2;
  logic [12:0]     row_sum;
  logic            pair_left;
  logic            pair_right;
  logic            row_sum_write;

  assign pair_left = flags_pair.first & flags_pair.left;
  assign pair_right = flags_pair.last & flags_pair.right;
  assign sample_m2 = pair_left ? pair[0] : pair_old[0];
  assign sample_m1 = pair_left ? pair[0] : pair_old[1];
  assign sample_p2 = pair_right ? pair[1] : level1[0];
  assign row_sum = {3'd0, sample_m2} + {3'd0, sample_m1} + {3'd0, pair[0]} + {3'd0, pair[1]} + {3'd0, sample_p2};
  assign row_sum_write = advance & flags_pair.valid & flags_pair.complete;

  always_ff @(posedge step_clk) begin
    flags_pair <= flags_l1;
    if (!rst_n) begin
      flags_pair.valid <= 1'b0;
    end
  end

  always_ff @(posedge step_clk) begin
    pair <= level1;
    pair_old <= pair;
  end

  // held row of L2 horizontal sums
  logic              row_clk;
  logic [63:0][12:0] row_sums;

  fba_cg u_cg_row (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (row_sum_write),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_sum_write) begin
      row_sums[flags_pair.quad] <= row_sum;
    end
  end

  // L2 vertical sums
  // The held row of an L1 row is folded into the partial sums word by word, each word once its 8 sums
  // are written, and well before the next L1 row overwrites them. Per L2 column, A is the older open
  // L2 row and B the next; the first L1 row counts three times and the last twice (edge replication).
  typedef enum logic [2:0] {
    P_IDLE,
    P_READ,
    P_CAPTURE,
    P_FOLD,
    P_WRITE
  } fold_state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] keep;
    logic       segment_end;
    logic [4:0] pair;
  } fold_tag_t;

  fold_state_t fold_state;
  logic [2:0]  fold_word;
  logic [1:0]  fold_pair;
  logic [3:0]  fold_words;
  logic        fold_top;
  logic        fold_bottom;
  logic        fold_odd;
  logic [6:0]  fold_low;
  logic [6:0]  fold_high;
  logic [6:0]  sums_written;
  logic        sums_done;
  logic        word_ready;
  logic        fold_start;
  logic        fold_go;
  logic        fold_step;
  logic        fold_last_word;
  logic [16:4] l2_strip_low;
  logic [31:4] l2_strip_addr;
  logic [16:0] l2_row_low;
  logic [23:0] l2_strip_high;
  logic [31:0] l2_row_next;
  logic [23:0] l2_row_next_high;
  logic [31:0] l2_row_addr;
  logic [23:0] l2_row_high;
  logic        l2_row_used;

  // In strips narrower than about 100 columns the line store has too few free cycles to finish a fold
  // within two rows, so the steps wait for it at the first sum of the next L1 row.
  assign fold_wait = flags_pair.valid & flags_pair.complete & flags_pair.first & (fold_state != P_IDLE);
  assign fold_start = row_sum_write & flags_pair.first;
  assign word_ready = sums_done | (sums_written[6:3] > {1'b0, fold_word});
  assign fold_go = ~l2_block;
  assign fold_step = (fold_state == P_FOLD) & fold_go;
  assign fold_last_word = ({1'b0, fold_word} == fold_words - 4'd1);
  assign partial_read = (fold_state == P_READ) & word_ready & ~raw_access;
  assign partial_write = (fold_state == P_WRITE) & ~raw_access;
  assign partial_access = partial_read | partial_write;
  assign partial_addr = PARTIAL_BASE + {3'd0, fold_word};

  // The fold's counters and flags are set at every fold start, so only its state is reset.
  always_ff @(posedge clk) begin
    if (fold_start) begin
      sums_written <= 7'd1;
      sums_done <= flags_pair.last;
    end else if (row_sum_write) begin
      sums_written <= {1'b0, flags_pair.quad} + 7'd1;
      sums_done <= flags_pair.last;
    end
    if (fold_start) begin
      fold_state <= P_READ;
      fold_word <= '0;
      if (flags_pair.top) begin
        l2_row_used <= 1'b0;
      end else if (~flags_pair.odd | flags_pair.bottom) begin
        l2_row_used <= 1'b1;
      end
    end else begin
      case (fold_state)
        P_READ: begin
          if (partial_read) begin
            fold_state <= P_CAPTURE;
          end
        end
        P_CAPTURE: begin
          fold_state <= P_FOLD;
          fold_pair <= '0;
        end
        P_FOLD: begin
          if (fold_go) begin
            fold_pair <= fold_pair + 2'd1;
            if (fold_pair == 2'd3) begin
              if (!fold_bottom) begin
                fold_state <= P_WRITE;
              end else if (fold_last_word) begin
                fold_state <= P_IDLE;
              end else begin
                fold_state <= P_READ;
                fold_word <= fold_word + 3'd1;
              end
            end
          end
        end
        P_WRITE: begin
          if (partial_write) begin
            if (fold_last_word) begin
              fold_state <= P_IDLE;
            end else begin
              fold_state <= P_READ;
              fold_word <= fold_word + 3'd1;
            end
          end
        end
        default: fold_state <= P_IDLE;
      endcase
    end
    if (!rst_n) begin
      fold_state <= P_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_start) begin
      fold_top <= flags_pair.top;
      fold_bottom <= flags_pair.bottom;
      fold_odd <= flags_pair.odd;
      fold_low <= strip.low;
      fold_high <= high_of(strip);
      fold_words <= 4'((strip.quads + 7'd7) >> 3);
      if (flags_pair.top) begin
        l2_row_addr <= {l2_strip_addr, l1_strip_addr[4:1]};
        l2_row_high <= l2_strip_high;
      end else if ((~flags_pair.odd | flags_pair.bottom) && l2_row_used) begin
        l2_row_addr <= l2_row_next;
        l2_row_high <= l2_row_next_high;
      end
    end
  end

  // Both bases are 32-byte aligned, so bits 3:0 of the L2 strip address are bits 4:1 of the L1 one.
  always_ff @(posedge clk) begin
    l2_strip_low <= {1'b0, l2_base[15:4]} + {5'd0, strip.start[12:5]};
    l2_strip_addr <= {l2_base[31:16] + {15'd0, l2_strip_low[16]}, l2_strip_low[15:4]};
    l2_strip_high <= l2_strip_addr[31:8] + 24'd1;
    l2_row_low <= {1'b0, l2_row_addr[15:0]} + {1'b0, cfg.stride_l2};
    l2_row_next <= {l2_row_addr[31:16] + {15'd0, l2_row_low[16]}, l2_row_low[15:0]};
    l2_row_next_high <= l2_row_next[31:8] + 24'd1;
  end

  // fold of one pair of L2 columns a cycle
  logic            fold_clk;
  logic            fold_enable;
  logic [1:0][14:0] older;
  logic [1:0][14:0] newer;
  logic [7:0][12:0] held_word;
  logic [1:0][12:0] held;
  logic [1:0][14:0] older_next;
  logic [1:0][14:0] newer_next;
  logic [1:0][14:0] finished;
  logic [1:0][14:0] l2_total;
  logic [1:0][9:0]  level2;
  logic [5:0]       fold_column;
  fold_tag_t        tag_total;
  fold_tag_t        tag_divide;
  fold_tag_t        tag_l2;
  logic [8:0]       l2_offset;
  logic [31:0]      l2_push_addr;

  assign fold_enable = (fold_state != P_IDLE) | tag_total.valid | tag_divide.valid | tag_l2.valid;
  assign fold_column = {fold_word, fold_pair, 1'b0};

  fba_cg u_cg_fold (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (fold_enable),
    .test_en (scan_en),
    .gclk    (fold_clk)
  );

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      older[i] = partial_word[30 * i +: 15];
      newer[i] = partial_word[30 * i + 15 +: 15];
      held[i] = held_word[i];
      if (fold_top) begin
        older_next[i] = add_split({2'd0, held[i]}, {1'd0, held[i], 1'b0});
        newer_next[i] = {2'd0, held[i]};
      end else if (fold_odd) begin
        older_next[i] = add_split(older[i], {2'd0, held[i]});
        newer_next[i] = add_split(newer[i], {2'd0, held[i]});
      end else begin
        older_next[i] = add_split(newer[i], {2'd0, held[i]});
        newer_next[i] = {2'd0, held[i]};
      end
      finished[i] = add_split(older[i], fold_bottom ? {1'd0, held[i], 1'b0} : {2'd0, held[i]});
    end
  end

  // The word's 8 held sums are copied out with its partial sums and shift along with them, which keeps
  // the 64-way select of the held row off the fold adders.
  always_ff @(posedge fold_clk) begin
    if (fold_state == P_CAPTURE) begin
      partial_word <= line_rdata[239:0];
      held_word <= row_sums[8 * fold_word +: 8];
    end else if (fold_step) begin
      partial_word <= {newer_next[1], older_next[1], newer_next[0], older_next[0], partial_word[239:60]};
      held_word <= {26'd0, held_word[7:2]};
    end
  end

  always_ff @(posedge fold_clk) begin
    if (fold_go) begin
      tag_total.valid <= fold_step & (~fold_odd | fold_bottom) & ~fold_top;
      tag_total.keep[0] <= ({1'b0, fold_column} >= fold_low) & ({1'b0, fold_column} < fold_high);
      tag_total.keep[1] <= ({1'b0, fold_column} + 7'd1 >= fold_low) & ({1'b0, fold_column} + 7'd1 < fold_high);
      tag_total.segment_end <= ({1'b0, fold_column} == fold_high - 7'd1) | ({1'b0, fold_column} + 7'd1 == fold_high - 7'd1);
      tag_total.pair <= {fold_word, fold_pair};
      tag_divide <= tag_total;
      tag_l2 <= tag_divide;
    end
    if (!rst_n) begin
      tag_total.valid <= 1'b0;
      tag_divide.valid <= 1'b0;
      tag_l2.valid <= 1'b0;
    end
  end

  assign l2_offset = {1'b0, l2_row_addr[7:0]} + {2'd0, tag_divide.pair, 2'd0};

  always_ff @(posedge fold_clk) begin
    if (fold_go) begin
      l2_push_addr <= {l2_offset[8] ? l2_row_high : l2_row_addr[31:8], l2_offset[7:0]};
    end
  end

  always_ff @(posedge fold_clk) begin
    if (fold_step) begin
      l2_total <= finished;
    end
  end

  fba_pyr_div25 u_div_l2_even (
    .clk      (fold_clk),
    .en       (fold_go),
    .total    (l2_total[0]),
    .quotient (level2[0])
  );

  fba_pyr_div25 u_div_l2_odd (
    .clk      (fold_clk),
    .en       (fold_go),
    .total    (l2_total[1]),
    .quotient (level2[1])
  );

  // L2 output
  logic l2_push;
  logic l2_idle;

  assign l2_push = tag_l2.valid & (tag_l2.keep != 2'b00);

  fba_pyr_pack u_pack_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (l2_push),
    .step        (1'b1),
    .keep        (tag_l2.keep),
    .sample_even (level2[0]),
    .sample_odd  (level2[1]),
    .byte_addr   (l2_push_addr),
    .segment_end (tag_l2.segment_end),
    .blocked     (l2_block),
    .idle        (l2_idle),
    .out_valid   (l2_valid),
    .out_ready   (l2_ready),
    .out_addr    (l2_addr),
    .out_data    (l2_data),
    .out_strb    (l2_strb),
    .out_last    (l2_last)
  );

  assign drained = (fold_state == P_IDLE) & ~tag_total.valid & ~tag_divide.valid & ~tag_l2.valid & l1_idle & l2_idle;

  // checks
  line_store_single_port: assert property (@(posedge clk) disable iff (!rst_n) !(raw_access && partial_access));
  fold_done_before_next_row: assert property (@(posedge clk) disable iff (!rst_n) !(fold_start && fold_state != P_IDLE));

endmodule
