// Tile store refill for the warp. For each strip it first evaluates the model at
// eight points to find the strip's source rows, band start and row length, then
// requests one source row at a time (luma and chroma interleaved in order of need)
// into the four row rings of the tile store, whenever the ring has a released slot.
// Arriving beats are cut into 12-sample words of one column parity and queued for the
// banks, which take a refill write in every cycle without a warp read.
module fba_warp_fetch
  import fba_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  fba_cfg_t           cfg,
  input  logic               start,
  input  logic               finished,
  output logic               idle,

  // model evaluations
  output logic               eval_valid,
  output logic [12:0]        eval_x,
  output logic [12:0]        eval_y,
  input  logic               eval_grant,
  input  logic               result_valid,
  input  logic signed [23:0] result_xs,
  input  logic signed [23:0] result_ys,

  // strip description for the planner
  output logic               info_valid,
  output logic [105:0]       info,
  input  logic               info_ready,

  // ring state
  input  logic [3:0][7:0]    ref_seq,
  output logic [3:0][7:0]    done_seq,
  output logic               primed,

  // read client
  output logic               rd_req_valid,
  input  logic               rd_req_ready,
  output logic [31:0]        rd_req_addr,
  output logic [4:0]         rd_req_beats,
  input  logic               rd_data_valid,
  output logic               rd_data_ready,
  input  logic [255:0]       rd_data,
  input  logic               rd_data_last,

  // bank writes
  input  logic [3:0]         read_busy,
  output logic [3:0]         write_valid,
  output logic [3:0][7:0]    write_addr,
  output logic [3:0][127:0]  write_data
);

  localparam int WORDS = 9;
  localparam int QUEUE = 4;
  localparam int CHROMA_BASE = 162;

  // frame sizes
  logic [12:0] width;
  logic [12:0] height;
  logic [5:0]  strips;
  logic [12:0] band_limit;

  assign width  = cfg.width;
  assign height = cfg.height;
  assign strips = 6'((width + 13'd127) >> 7);
  assign band_limit = (width - 13'd1) & ~13'd15;

  function automatic logic [11:0] clamp_row(input logic signed [16:0] value, input logic [11:0] limit);
    if (value < 0)
      return 12'd0;
    else if (value > $signed({5'b0, limit}))
      return limit;
    else
      return value[11:0];
  endfunction

  // strip setup: eight evaluations
  logic              setup_busy;
  logic [3:0]        setup_issued;
  logic [3:0]        setup_received;
  logic [5:0]        setup_strip;
  logic signed [15:0] ys_min;
  logic signed [15:0] ys_max;
  logic signed [15:0] xs_min;
  logic signed [15:0] xs_max;
  logic              next_valid;
  logic [2:0]        setup_stage;
  logic [12:0]       strip_x;
  logic [12:0]       centre_column;
  logic [12:0]       centre_row;

  assign strip_x = {setup_strip, 7'b0};
  assign centre_column = cfg.center_x < strip_x ? strip_x :
                         cfg.center_x > strip_x + 13'd128 ? strip_x + 13'd128 : cfg.center_x;
  assign centre_row = cfg.center_y > height - 13'd1 ? height - 13'd1 : cfg.center_y;

  always_comb begin
    case (setup_issued[2:0])
      3'd0: begin eval_x = strip_x;           eval_y = 13'd0; end
      3'd1: begin eval_x = strip_x + 13'd128; eval_y = 13'd0; end
      3'd2: begin eval_x = centre_column;     eval_y = 13'd0; end
      3'd3: begin eval_x = strip_x;           eval_y = height - 13'd1; end
      3'd4: begin eval_x = strip_x + 13'd128; eval_y = height - 13'd1; end
      3'd5: begin eval_x = centre_column;     eval_y = height - 13'd1; end
      3'd6: begin eval_x = strip_x;           eval_y = centre_row; end
      default: begin eval_x = strip_x + 13'd128; eval_y = centre_row; end
    endcase
  end

  assign eval_valid = setup_busy && !setup_issued[3];

  // refill window
  // Strips are set up and rows requested only from start until the planner's last
  // group, because the next-strip state and the configuration outlive the warp and
  // would otherwise start reads in later jobs.
  logic running;
  logic refill_on;

  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (finished)
      running <= 1'b0;
  end

  assign refill_on = running && !finished;

  logic setup_start;
  logic setup_end;
  // A set-up starts only after the strip switch has taken the previous results, because
  // it overwrites the next-strip registers.
  assign setup_start = refill_on && !setup_busy && setup_stage == '0 && !next_valid && setup_strip < strips;
  assign setup_end = setup_busy && result_valid && setup_received == 4'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_issued <= '0;
      setup_received <= '0;
      setup_strip <= 6'h3F;
    end else if (start) begin
      setup_busy <= 1'b0;
      setup_issued <= '0;
      setup_received <= '0;
      setup_strip <= '0;
    end else begin
      if (setup_start) begin
        setup_busy <= 1'b1;
        setup_issued <= '0;
        setup_received <= '0;
      end
      if (eval_valid && eval_grant)
        setup_issued <= setup_issued + 4'd1;
      if (setup_busy && result_valid)
        setup_received <= setup_received + 4'd1;
      if (setup_end) begin
        setup_busy <= 1'b0;
        setup_strip <= setup_strip + 6'd1;
      end
    end
  end

  // extremes of the eight results
  // Only whole rows and columns are kept, because the floor of the extreme is the
  // extreme of the floors.
  logic signed [15:0] result_row;
  logic signed [15:0] result_column;

  assign result_row = result_ys[23:8];
  assign result_column = result_xs[23:8];

  always_ff @(posedge clk) begin
    if (setup_busy && result_valid) begin
      case (setup_received[2:0])
        3'd0: ys_min <= result_row;
        3'd1, 3'd2: ys_min <= result_row < ys_min ? result_row : ys_min;
        3'd3: ys_max <= result_row;
        3'd4, 3'd5: ys_max <= result_row > ys_max ? result_row : ys_max;
        default: ;
      endcase
      case (setup_received[2:0])
        3'd0: xs_min <= result_column;
        3'd3, 3'd6: xs_min <= result_column < xs_min ? result_column : xs_min;
        default: ;
      endcase
      case (setup_received[2:0])
        3'd1: xs_max <= result_column;
        3'd4, 3'd7: xs_max <= result_column > xs_max ? result_column : xs_max;
        default: ;
      endcase
    end
  end

  // strip description from the extremes
  logic signed [16:0] band_column;
  logic [12:0]        band_clamped;
  logic [12:0]        band_start;
  logic signed [16:0] end_column;
  logic [12:0]        band_end;
  logic [12:0]        needed_beats;

  assign band_column = 17'(xs_min) - 17'sd2;
  assign band_clamped = band_column < 0 ? 13'd0 :
                        band_column > $signed({4'b0, band_limit}) ? band_limit : band_column[12:0];
  assign band_start = {band_clamped[12:4], 4'b0};

  assign end_column = 17'(xs_max) + 17'sd2;
  assign band_end = end_column < $signed({4'b0, band_start}) ? band_start :
                    end_column > $signed({4'b0, width - 13'd1}) ? width - 13'd1 : end_column[12:0];
  assign needed_beats = ((band_end - band_start) >> 4) + 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      setup_stage <= '0;
    else
      setup_stage <= {setup_stage[1:0], setup_end};
  end

  logic [7:0]  next_band;
  logic [3:0]  next_beats;
  logic [11:0] next_row_first;
  logic [11:0] next_row_last;
  logic [10:0] next_chroma_first;
  logic [10:0] next_chroma_last;

  // The extremes hold still from the end of a set-up until the strip switch, so most of
  // the next strip's description is taken straight from them. The first rows are
  // registered to keep the clamp out of the products.
  assign next_band = band_start[11:4];
  assign next_beats = needed_beats > 13'd14 ? 4'd14 : needed_beats[3:0];
  assign next_row_last = clamp_row(17'(ys_max) + 17'sd2, 12'(height - 13'd1));
  assign next_chroma_last = 11'(clamp_row(17'(ys_max >>> 1) + 17'sd2, 12'(height[12:1] - 12'd1)));

  always_ff @(posedge clk) begin
    if (setup_stage[0]) begin
      next_row_first <= clamp_row(17'(ys_min) - 17'sd1, 12'(height - 13'd1));
      next_chroma_first <= 11'(clamp_row(17'(ys_min >>> 1) - 17'sd1, 12'(height[12:1] - 12'd1)));
    end
  end

  // row offsets of the next strip's first rows
  // Bases and stride are whole beats (their five low bits are tied to zero at the
  // configuration), so the addresses from here to the request are kept in beats. The
  // base and the band are added at the strip switch.
  logic [27:5] luma_product;
  logic [26:5] chroma_product;
  logic [31:5] next_luma_address;
  logic [31:5] next_chroma_address;

  always_ff @(posedge clk) begin
    if (setup_stage[1]) begin
      luma_product <= next_row_first * cfg.stride_y[15:5];
      chroma_product <= next_chroma_first * cfg.stride_y[15:5];
    end
  end

  assign next_luma_address = cfg.cap_y_base[31:5] + {4'b0, luma_product} + {19'b0, next_band};
  assign next_chroma_address = cfg.cap_c_base[31:5] + {5'b0, chroma_product} + {19'b0, next_band};

  // ring heads and tails
  logic [3:0][7:0] head_seq;
  logic [3:0][4:0] head_slot;
  logic [3:0][7:0] tail_seq;
  logic [3:0][7:0] sampled_seq;
  logic [3:0]      tick;
  logic [3:0]      ring_free;

  // A slot is reused only after the planner's reference has passed its row and sixteen
  // more cycles have gone by. Reads of the slot end four cycles after the reference
  // passes, so the refill comes at least twelve cycles after the last read. The reference
  // is sampled every sixteen cycles and becomes the tail at the next sample.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      tick <= '0;
      tail_seq <= '0;
      sampled_seq <= '0;
    end else begin
      tick <= tick + 4'd1;
      if (tick == 4'd15) begin
        sampled_seq <= ref_seq;
        tail_seq <= sampled_seq;
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_free
    logic [7:0] used;
    assign used = head_seq[r] - tail_seq[r];
    assign ring_free[r] = r < 2 ? used < 8'd18 : used < 8'd10;
  end

  // row allocation for the strip being fetched
  logic        fetch_valid;
  logic [12:0] luma_row;
  logic [11:0] luma_last;
  logic [11:0] chroma_row;
  logic [10:0] chroma_last;
  logic [3:0]  beats;
  logic        luma_left;
  logic        chroma_left;
  logic        take_chroma;
  logic [1:0]  ring;
  logic        allocate;
  logic        switch_strip;
  logic        request_busy;

  // The row counts take one bit more than a row, since a strip can end at row 4095
  // (chroma 2047) and the count must pass it.
  assign luma_left = luma_row <= {1'b0, luma_last};
  assign chroma_left = chroma_row <= {1'b0, chroma_last};
  assign take_chroma = chroma_left && (!luma_left || {chroma_row, 1'b0} <= luma_row + 13'd1);
  assign ring = take_chroma ? {1'b1, chroma_row[0]} : {1'b0, luma_row[0]};
  assign allocate = refill_on && fetch_valid && (luma_left || chroma_left) && ring_free[ring] && !request_busy;
  assign switch_strip = (!fetch_valid || (!luma_left && !chroma_left)) && next_valid && !info_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_valid <= 1'b0;
      next_valid <= 1'b0;
      info_valid <= 1'b0;
      head_seq <= '0;
      head_slot <= '0;
    end else begin
      if (setup_stage[2])
        next_valid <= 1'b1;
      if (info_valid && info_ready)
        info_valid <= 1'b0;
      if (switch_strip) begin
        fetch_valid <= 1'b1;
        next_valid <= 1'b0;
        info_valid <= 1'b1;
      end
      if (allocate) begin
        head_seq[ring] <= head_seq[ring] + 8'd1;
        if (ring[1] ? head_slot[ring] == 5'd9 : head_slot[ring] == 5'd17)
          head_slot[ring] <= '0;
        else
          head_slot[ring] <= head_slot[ring] + 5'd1;
      end
    end
  end

  logic strip_clk;

  fba_cg u_cg_strip (.clk(clk), .rst_n(rst_n), .en(switch_strip), .test_en(scan_en), .gclk(strip_clk));

  always_ff @(posedge strip_clk) begin
    info <= {next_band, next_row_first, next_row_last, next_chroma_first, next_chroma_last, head_seq, head_slot};
  end

  assign luma_last = info[85:74];
  assign chroma_last = info[62:52];

  always_ff @(posedge clk) begin
    if (switch_strip) begin
      luma_row <= {1'b0, next_row_first};
      chroma_row <= {1'b0, next_chroma_first};
      beats <= next_beats;
    end else if (allocate) begin
      if (take_chroma)
        chroma_row <= chroma_row + 12'd1;
      else
        luma_row <= luma_row + 13'd1;
    end
  end

  // The first output waits until every requested row is in and no more fit, so that the
  // rings start full and cover the read latency from the first pixel on.
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      primed <= 1'b0;
    else
      primed <= fetch_valid && done_seq == head_seq && !(luma_left || chroma_left ? ring_free[ring] : 1'b0);
  end

  // read requests, split at 4 KB
  logic [31:5] row_address;
  logic [31:5] luma_address;
  logic [31:5] chroma_address;
  logic [31:5] request_address;
  logic [3:0]  request_beats;
  logic [3:0]  first_beats;
  logic        split_pending;
  logic [3:0]  split_beats;

  always_ff @(posedge clk) begin
    if (switch_strip) begin
      luma_address <= next_luma_address;
      chroma_address <= next_chroma_address;
    end else if (allocate) begin
      if (take_chroma)
        chroma_address <= chroma_address + {16'b0, cfg.stride_y[15:5]};
      else
        luma_address <= luma_address + {16'b0, cfg.stride_y[15:5]};
    end
  end

  assign row_address = take_chroma ? chroma_address : luma_address;
  assign first_beats = (8'd128 - {1'b0, row_address[11:5]}) < {4'b0, beats} ?
                       4'(8'd128 - {1'b0, row_address[11:5]}) : beats;

  assign request_busy = rd_req_valid || split_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rd_req_valid <= 1'b0;
      split_pending <= 1'b0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        rd_req_valid <= split_pending;
        split_pending <= 1'b0;
      end
      if (allocate) begin
        rd_req_valid <= 1'b1;
        split_pending <= first_beats != beats;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      request_address <= row_address;
      request_beats <= first_beats;
      split_beats <= beats - first_beats;
    end else if (rd_req_valid && rd_req_ready && split_pending) begin
      request_address <= request_address + {23'b0, request_beats};
      request_beats <= split_beats;
    end
  end

  assign rd_req_addr = {request_address, 5'b0};
  assign rd_req_beats = {1'b0, request_beats};

  // rows in flight: ring and whether the row came in two bursts
  // Every row in flight holds a ring slot, so at most 18 + 18 + 10 + 10 rows are queued.
  // The queue is a shift register with the newest row first.
  localparam int ROWS = 56;
  logic [2:0] row_queue [ROWS];
  logic [5:0] rows_queued;
  logic       row_clk;

  fba_cg u_cg_row (.clk(clk), .rst_n(rst_n), .en(allocate), .test_en(scan_en), .gclk(row_clk));

  always_ff @(posedge row_clk) begin
    row_queue[0] <= {first_beats != beats, ring};
    for (int e = 1; e < ROWS; e++)
      row_queue[e] <= row_queue[e - 1];
  end

  // beat assembly
  logic [1:0]   beat_ring;
  logic         beat_split;
  logic [3:0]   beat_count;
  logic [1:0]   beat_phase;
  logic         second_burst;
  logic [1:0][7:0][9:0] held_parts;
  logic         flush_pending;
  logic [1:0]   flush_ring;
  logic [3:1]   flush_word;
  logic [3:0][4:0] fill_slot;
  logic         accept;
  logic         row_end;
  logic         room;

  // the row at the head of the queue is held in a register
  logic       head_valid;
  logic [2:0] head_row;
  logic       head_load;

  assign {beat_split, beat_ring} = head_row;
  assign head_load = rows_queued != 6'd0 && (!head_valid || (accept && row_end));

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= 1'b1;
    else if (accept && row_end)
      head_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_row <= row_queue[rows_queued - 6'd1];
  end

  logic flush_room;
  logic [3:0] queue_full;
  assign room = !queue_full[2 * beat_ring[0]] && !queue_full[2 * beat_ring[0] + 1];
  assign flush_room = !queue_full[2 * flush_ring[0]] && !queue_full[2 * flush_ring[0] + 1];
  assign rd_data_ready = !flush_pending && room && head_valid;
  assign accept = rd_data_valid && rd_data_ready;
  assign row_end = rd_data_last && (!beat_split || second_burst);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rows_queued <= '0;
      beat_count <= '0;
      beat_phase <= '0;
      second_burst <= 1'b0;
      flush_pending <= 1'b0;
      fill_slot <= '0;
    end else begin
      rows_queued <= rows_queued + 6'(allocate) - 6'(head_load);
      if (flush_pending && flush_room)
        flush_pending <= 1'b0;
      if (accept) begin
        if (rd_data_last)
          second_burst <= !second_burst && beat_split;
        if (row_end) begin
          beat_count <= '0;
          beat_phase <= '0;
          flush_pending <= beat_phase == 2'd1;
          if (beat_ring[1] ? fill_slot[beat_ring] == 5'd9 : fill_slot[beat_ring] == 5'd17)
            fill_slot[beat_ring] <= '0;
          else
            fill_slot[beat_ring] <= fill_slot[beat_ring] + 5'd1;
        end else begin
          beat_count <= beat_count + 4'd1;
          beat_phase <= beat_phase == 2'd2 ? 2'd0 : beat_phase + 2'd1;
        end
      end
    end
  end

  // beat split by column parity (luma) or by pair parity (chroma), eight samples a bank
  logic [1:0][7:0][9:0] beat_parts;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (beat_ring[1]) begin
        beat_parts[0][k] = rd_data[16*(4*(k/2) + (k%2)) +: 10];
        beat_parts[1][k] = rd_data[16*(4*(k/2) + 2 + (k%2)) +: 10];
      end else begin
        beat_parts[0][k] = rd_data[16*(2*k) +: 10];
        beat_parts[1][k] = rd_data[16*(2*k + 1) +: 10];
      end
    end
  end

  // words of the current beat: one per bank of the row's parity
  logic [3:0]      word_index;
  logic [1:0][11:0][9:0] word_lanes;
  logic            word_valid;
  logic            word_last;
  logic [1:0]      word_ring;
  logic [4:0]      word_slot;

  // a flush emits the second word of a triple from the held beat alone
  always_comb begin
    word_valid = 1'b0;
    word_last = 1'b0;
    word_index = '0;
    word_ring = beat_ring;
    word_slot = fill_slot[beat_ring];
    word_lanes = '0;
    if (flush_pending) begin
      word_valid = 1'b1;
      word_last = 1'b1;
      word_index = {flush_word, 1'b1};
      word_ring = flush_ring;
      word_slot = fill_slot[flush_ring] == 5'd0 ? (flush_ring[1] ? 5'd9 : 5'd17) : fill_slot[flush_ring] - 5'd1;
      for (int q = 0; q < 2; q++)
        for (int k = 0; k < 4; k++)
          word_lanes[q][k] = held_parts[q][4 + k];
    end else if (accept) begin
      word_valid = beat_phase != 2'd0 || row_end;
      word_last = row_end && beat_phase != 2'd1;
      word_index = {3'(beat_count / 4'd3), beat_phase == 2'd2};
      for (int q = 0; q < 2; q++) begin
        if (beat_phase == 2'd0) begin
          for (int k = 0; k < 8; k++)
            word_lanes[q][k] = beat_parts[q][k];
        end else if (beat_phase == 2'd1) begin
          for (int k = 0; k < 8; k++)
            word_lanes[q][k] = held_parts[q][k];
          for (int k = 0; k < 4; k++)
            word_lanes[q][8 + k] = beat_parts[q][k];
        end else begin
          for (int k = 0; k < 4; k++)
            word_lanes[q][k] = held_parts[q][4 + k];
          for (int k = 0; k < 8; k++)
            word_lanes[q][4 + k] = beat_parts[q][k];
        end
      end
    end
  end

  logic gclk;
  fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(accept), .test_en(scan_en), .gclk(gclk));

  always_ff @(posedge gclk) begin
    held_parts <= beat_parts;
    flush_ring <= beat_ring;
    flush_word <= 3'(beat_count / 4'd3);
  end

  // write queues, four entries per bank
  // The two banks of a row parity take the same words in the same cycles, so they share
  // a clock gate and all of an entry but its data. Each queue is a shift register with
  // the newest word first, so an entry needs no hold path, and each bank reads the entry
  // that its own count points to.
  typedef struct packed {
    logic         write;
    logic         last;
    logic [1:0]   ring;
    logic [7:0]   addr;
  } target_t;

  typedef struct packed {
    logic         write;
    logic         last;
    logic [1:0]   ring;
    logic [7:0]   addr;
    logic [119:0] data;
  } entry_t;

  entry_t  [3:0]      head_entry;
  logic    [3:0][2:0] queue_fill;
  logic    [3:0]      retire;
  logic    [1:0]      push;
  logic    [1:0]      push_clk;
  target_t            pushed;
  logic    [7:0]      word_addr;
  target_t [1:0][QUEUE-1:0] targets;

  assign word_addr = (word_ring[1] ? 8'(CHROMA_BASE) : 8'd0) + 8'(word_slot * WORDS) + {4'b0, word_index};
  assign pushed = '{write: word_index < 4'(WORDS), last: word_last, ring: word_ring, addr: word_addr};

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign push[p] = word_valid && (flush_pending ? flush_room : 1'b1) && word_ring[0] == p[0];

    target_t [QUEUE-1:0] stored;
    assign targets[p] = stored;

    fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(push[p]), .test_en(scan_en), .gclk(push_clk[p]));

    always_ff @(posedge push_clk[p]) begin
      stored <= {stored[QUEUE-2:0], pushed};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [119:0] slots [QUEUE];
    logic [2:0]   count;
    logic [1:0]   oldest;
    assign count = queue_fill[b];
    assign oldest = 2'(count - 3'd1);
    assign head_entry[b] = {targets[b / 2][oldest], slots[oldest]};
    assign retire[b] = count != 3'd0 && (!head_entry[b].write || !read_busy[b]);
    assign write_valid[b] = count != 3'd0 && head_entry[b].write && !read_busy[b];
    assign write_addr[b] = head_entry[b].addr;
    assign write_data[b] = {8'b0, head_entry[b].data};

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        queue_fill[b] <= '0;
        queue_full[b] <= 1'b0;
      end else begin
        queue_fill[b] <= count + 3'(push[b / 2]) - 3'(retire[b]);
        queue_full[b] <= count + 3'(push[b / 2]) - 3'(retire[b]) == 3'(QUEUE);
      end
    end

    always_ff @(posedge push_clk[b / 2]) begin
      slots[0] <= word_lanes[b % 2];
      for (int e = 1; e < QUEUE; e++)
        slots[e] <= slots[e - 1];
    end
  end

  // completed rows per ring
  // Both banks of a parity retire the same entries, each at its own pace, and a row is
  // complete when the later bank retires its last word. That bank has more entries
  // queued, or as many when both retire the same entry together.
  logic [1:0] finish_row;
  logic [1:0] finish_chroma;

  for (genvar p = 0; p < 2; p++) begin : g_finish
    logic later;
    logic retired;
    assign later = queue_fill[2 * p + 1] > queue_fill[2 * p];
    assign retired = queue_fill[2 * p] == queue_fill[2 * p + 1] ? retire[2 * p] && retire[2 * p + 1] : retire[2 * p + later];
    assign finish_row[p] = retired && head_entry[2 * p + later].last;
    assign finish_chroma[p] = head_entry[2 * p + later].ring[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      done_seq <= '0;
    else
      for (int r = 0; r < 4; r++)
        if (finish_row[r % 2] && finish_chroma[r % 2] == r[1])
          done_seq[r] <= done_seq[r] + 8'd1;
  end

  // no request or row in flight
  // Registered from this cycle's state and allocation, so that the warp's end sees a
  // flop. A row allocated now shows as busy in the next cycle already.
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !allocate && !request_busy && rows_queued == 6'd0 && !head_valid;
  end

endmodule
