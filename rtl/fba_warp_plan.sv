// Warp planner: turns model evaluations into groups of four output pixels and
// schedules the tile reads for them. Each group gets its source coordinates by linear
// interpolation between the evaluations at every eighth pixel, its taps clamped to the
// strip's rows and band, the window of columns its taps lie in, and for each bank the
// held words it needs. A word read at most one cycle before the commit is reused. Every
// other word is booked into the bank's calendar of the next four read slots, in a free
// slot that lets the entry's last user select first, and the group commits once all
// its words are booked, to be selected exactly six cycles later.
module fba_warp_plan
  import fba_pkg::*;
#(
  parameter int CREDITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  fba_cfg_t            cfg,
  input  logic                start,

  // model evaluations
  output logic                eval_valid,
  output logic [12:0]         eval_x,
  output logic [12:0]         eval_y,
  input  logic                eval_grant,
  input  logic                result_valid,
  input  logic signed [23:0]  result_xs,
  input  logic signed [23:0]  result_ys,

  // strip descriptions and ring state
  input  logic                info_valid,
  input  logic [105:0]        info,
  output logic                info_ready,
  output logic [3:0][7:0]     ref_seq,
  input  logic [3:0][7:0]     done_seq,
  input  logic                primed,

  // bank reads, one cycle ahead of the macro
  output logic [3:0]          read_valid,
  output logic [3:0][7:0]     read_addr,
  output logic [3:0][2:0]     read_slot,

  // output space
  input  logic                luma_credit,
  input  logic                chroma_credit,

  // committed groups
  output logic                group_valid,
  output logic [150:0]        group,
  output logic                finished
);

  localparam int LUMA_SLOTS = 18;
  localparam int CHROMA_SLOTS = 10;
  localparam int WORDS = 9;
  localparam int CHROMA_BASE = 162;

  logic [12:0] width;
  logic [12:0] height;
  logic [5:0]  strips;
  assign width  = cfg.width;
  assign height = cfg.height;
  assign strips = 6'((width + 13'd127) >> 7);

  function automatic logic [5:0] group_count(input logic [5:0] strip, input logic [12:0] frame_width);
    logic [10:0] remaining;
    remaining = frame_width[12:2] - {strip, 5'b0};
    return remaining > 11'd32 ? 6'd32 : remaining[5:0];
  endfunction

  // evaluation sequence: strips, rows, points x0 + 8j
  logic [5:0]  eval_strip;
  logic [11:0] eval_row;
  logic [4:0]  eval_point;
  logic        eval_done;
  logic [3:0]  eval_used;
  logic [4:0]  eval_points;
  logic [5:0]  eval_groups;
  logic [1:0]  pops;
  logic [3:0]  used_after_grant;

  assign eval_groups = group_count(eval_strip, width);
  assign eval_points = 5'((eval_groups - 6'd1) >> 1) + 5'd2;
  assign eval_valid = !eval_done && eval_used < 4'd8;
  assign used_after_grant = eval_used + 4'(eval_valid && eval_grant);
  assign eval_x = {eval_strip, 7'b0} + {5'b0, eval_point, 3'b0};
  assign eval_y = {1'b0, eval_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_strip <= '0;
      eval_row <= '0;
      eval_point <= '0;
      eval_done <= 1'b1;
      eval_used <= '0;
    end else if (start) begin
      eval_strip <= '0;
      eval_row <= '0;
      eval_point <= '0;
      eval_done <= 1'b0;
      eval_used <= '0;
    end else begin
      case (pops)
        2'd0: eval_used <= used_after_grant;
        2'd1: eval_used <= used_after_grant - 4'd1;
        default: eval_used <= used_after_grant - 4'd2;
      endcase
      if (eval_valid && eval_grant) begin
        if (eval_point == eval_points - 5'd1) begin
          eval_point <= '0;
          if (eval_row == 12'(height - 13'd1)) begin
            eval_row <= '0;
            eval_strip <= eval_strip + 6'd1;
            eval_done <= eval_strip == strips - 6'd1;
          end else begin
            eval_row <= eval_row + 12'd1;
          end
        end else begin
          eval_point <= eval_point + 5'd1;
        end
      end
    end
  end

  // evaluation queue, read one or two at a time
  logic [47:0] results [8];
  logic [2:0]  result_write;
  logic [2:0]  result_read;
  logic [2:0]  result_after;
  logic [3:0]  result_count;
  logic [47:0] head0;
  logic [47:0] head1;

  assign head0 = results[result_read];
  assign head1 = results[result_after];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      result_write <= '0;
      result_read <= '0;
      result_after <= 3'd1;
      result_count <= '0;
    end else begin
      result_write <= result_write + 3'(result_valid);
      case (pops)
        2'd0: begin
          result_count <= result_count + 4'(result_valid);
        end
        2'd1: begin
          result_read <= result_read + 3'd1;
          result_after <= result_after + 3'd1;
          result_count <= result_count + 4'(result_valid) - 4'd1;
        end
        default: begin
          result_read <= result_read + 3'd2;
          result_after <= result_after + 3'd2;
          result_count <= result_count + 4'(result_valid) - 4'd2;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid)
      results[result_write] <= {result_xs, result_ys};
  end

  // strip descriptions by strip parity
  logic [1:0][105:0] strip_info;
  logic [1:0]        strip_known;
  logic              receive_parity;
  logic              release_info;
  logic              release_parity;

  assign info_ready = !strip_known[receive_parity];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      strip_known <= '0;
      receive_parity <= 1'b0;
    end else begin
      if (info_valid && info_ready) begin
        strip_known[receive_parity] <= 1'b1;
        receive_parity <= !receive_parity;
      end
      if (release_info)
        strip_known[release_parity] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (info_valid && info_ready)
      strip_info[receive_parity] <= info;
  end

  // front pipeline control
  logic advance;
  logic commit;
  logic p0_valid;
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;

  // interpolation state
  logic [5:0]  group_strip;
  logic [11:0] group_row;
  logic [4:0]  group_index;
  logic        pair_ready;
  logic        pair_row_start;
  logic        groups_done;
  logic signed [23:0] left_xs;
  logic signed [23:0] left_ys;
  logic signed [23:0] right_xs;
  logic signed [23:0] right_ys;
  logic [11:0] row_min;
  logic [11:0] previous_min;
  logic [5:0]  row_groups;
  logic        emit;
  logic        last_group;
  logic signed [23:0] head0_ys;
  logic signed [23:0] head1_ys;
  logic [11:0] head0_row;
  logic [11:0] head1_row;
  logic [11:0] pair_min;

  // Of the smallest ys of a row only its row, clamped to 0 to 4095, is carried to the
  // commit, and the clamp is monotone, so the rows of the evaluations are compared.
  function automatic logic [11:0] row_of(input logic signed [23:0] ys);
    logic signed [15:0] row;
    row = 16'(ys >>> 8);
    return row < 16'sd0 ? 12'd0 : row > 16'sd4095 ? 12'd4095 : row[11:0];
  endfunction

  assign row_groups = group_count(group_strip, width);
  assign last_group = {1'b0, group_index} == row_groups - 6'd1;
  assign emit = advance && pair_ready && !groups_done && strip_known[group_strip[0]];
  assign head0_ys = head0[23:0];
  assign head1_ys = head1[23:0];
  assign head0_row = row_of(head0_ys);
  assign head1_row = row_of(head1_ys);
  assign pair_min = head0_row < head1_row ? head0_row : head1_row;

  always_comb begin
    pops = 2'd0;
    if (emit) begin
      if (last_group)
        pops = (group_row != 12'(height - 13'd1) || group_strip != strips - 6'd1) && result_count >= 4'd2 ? 2'd2 : 2'd0;
      else if (group_index[0])
        pops = result_count >= 4'd1 ? 2'd1 : 2'd0;
    end else if (!pair_ready && !groups_done) begin
      if (pair_row_start)
        pops = result_count >= 4'd2 ? 2'd2 : 2'd0;
      else
        pops = result_count >= 4'd1 ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_strip <= '0;
      group_row <= '0;
      group_index <= '0;
      pair_ready <= 1'b0;
      pair_row_start <= 1'b1;
      groups_done <= 1'b1;
    end else if (start) begin
      group_strip <= '0;
      group_row <= '0;
      group_index <= '0;
      pair_ready <= 1'b0;
      pair_row_start <= 1'b1;
      groups_done <= 1'b0;
    end else begin
      if (emit) begin
        if (last_group) begin
          group_index <= '0;
          pair_row_start <= 1'b1;
          pair_ready <= pops == 2'd2;
          if (group_row == 12'(height - 13'd1)) begin
            group_row <= '0;
            group_strip <= group_strip + 6'd1;
            groups_done <= group_strip == strips - 6'd1;
          end else begin
            group_row <= group_row + 12'd1;
          end
        end else begin
          group_index <= group_index + 5'd1;
          if (group_index[0]) begin
            pair_row_start <= 1'b0;
            pair_ready <= pops == 2'd1;
          end
        end
      end else if (pops != 2'd0) begin
        pair_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pops == 2'd2) begin
      left_xs <= head0[47:24];
      left_ys <= head0_ys;
      right_xs <= head1[47:24];
      right_ys <= head1_ys;
      row_min <= pair_min;
    end else if (pops == 2'd1) begin
      left_xs <= right_xs;
      left_ys <= right_ys;
      right_xs <= head0[47:24];
      right_ys <= head0_ys;
      row_min <= head0_row < row_min ? head0_row : row_min;
    end
    if (emit && last_group)
      previous_min <= row_min;
  end

  // interpolated coordinates
  typedef struct packed {
    logic        strip_bit;
    logic        first_strip;
    logic        first_group;
    logic        last_group;
    logic        first_row;
    logic        last_row;
    logic        last_pair_row;
    logic        last_strip;
    logic        even_row;
    logic [4:0]  index;
  } flags_t;

  flags_t p0_flags;
  logic [11:0]        p0_min;
  logic signed [3:0][23:0] p0_xs;
  logic signed [3:0][23:0] p0_ys;
  logic [7:0]         p0_band_span;
  logic               p0_band_wrap;
  logic [6:0]         p0_pair_span;
  logic               p0_pair_wrap;

  // Band width of the group's strip, from its start to min(W - 1, start + 215), and the
  // same for pairs. The sums take one bit more, since a band can start at column 4080.
  logic [105:0]       group_info;
  logic [11:0]        group_band_start;
  logic [11:0]        group_band_last;
  logic [10:0]        group_pair_start;
  logic [10:0]        group_pair_last;
  logic signed [12:0] group_band_span;
  logic signed [11:0] group_pair_span;

  assign group_info = strip_info[group_strip[0]];
  assign group_band_start = {group_info[105:98], 4'b0};
  assign group_band_last = {1'b0, group_band_start} + 13'd215 > width - 13'd1 ? 12'(width - 13'd1) : group_band_start + 12'd215;
  assign group_pair_start = {group_info[105:98], 3'b0};
  assign group_pair_last = {1'b0, group_pair_start} + 12'd107 > width[12:1] - 12'd1 ? 11'(width[12:1] - 12'd1)
                                                                                       : group_pair_start + 11'd107;
  assign group_band_span = $signed({1'b0, group_band_last}) - $signed({1'b0, group_band_start});
  assign group_pair_span = $signed({1'b0, group_pair_last}) - $signed({1'b0, group_pair_start});

  logic gclk;
  fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(advance), .test_en(scan_en), .gclk(gclk));

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      p0_valid <= 1'b0;
    else if (advance)
      p0_valid <= emit;
  end

  // Position n = 4 g + i of the pair is left + floor(n (right - left) / 8), formed as
  // ((8 - n) left + n right) / 8 so that no difference waits for the pop. The group
  // parity g is a register, so it only chooses the multiples of left and right that go
  // into the one sum. The stage loads whenever the front advances, and p0_valid marks a
  // real group.

  always_ff @(posedge gclk) begin
    p0_flags <= '{strip_bit: group_strip[0], first_strip: group_strip == 6'd0,
                  first_group: group_index == 5'd0, last_group: last_group,
                  first_row: group_row == 12'd0, last_row: group_row == 12'(height - 13'd1),
                  last_pair_row: group_row == 12'(height - 13'd2),
                  last_strip: group_strip == strips - 6'd1, even_row: !group_row[0],
                  index: group_index};
    p0_min <= previous_min;
    p0_band_span <= group_band_span[7:0];
    p0_band_wrap <= group_band_span < 0;
    p0_pair_span <= group_pair_span[6:0];
    p0_pair_wrap <= group_pair_span < 0;
    for (int i = 0; i < 4; i++) begin
      logic signed [27:0] near_xs;
      logic signed [27:0] near_ys;
      logic signed [27:0] far_xs;
      logic signed [27:0] far_ys;
      logic signed [27:0] xs;
      logic signed [27:0] ys;
      near_xs = group_index[0] ? 28'(left_xs) <<< 2 : 28'(left_xs) <<< 3;
      near_ys = group_index[0] ? 28'(left_ys) <<< 2 : 28'(left_ys) <<< 3;
      far_xs = group_index[0] ? 28'(right_xs) <<< 2 : 28'sd0;
      far_ys = group_index[0] ? 28'(right_ys) <<< 2 : 28'sd0;
      xs = near_xs + far_xs + 28'(right_xs) * 28'(i) - 28'(left_xs) * 28'(i);
      ys = near_ys + far_ys + 28'(right_ys) * 28'(i) - 28'(left_ys) * 28'(i);
      p0_xs[i] <= 24'(xs >>> 3);
      p0_ys[i] <= 24'(ys >>> 3);
    end
  end

  // taps clamped to the strip's rows and band
  logic [105:0] p0_info;
  logic [11:0]  band_column;
  logic [11:0]  row_first;
  logic [11:0]  row_last;
  logic [10:0]  chroma_first;
  logic [10:0]  chroma_last;
  logic [10:0]  pair_first;

  assign p0_info = strip_info[p0_flags.strip_bit];
  assign band_column = {p0_info[105:98], 4'b0};
  assign row_first = p0_info[97:86];
  assign row_last = p0_info[85:74];
  assign chroma_first = p0_info[73:63];
  assign chroma_last = p0_info[62:52];
  assign pair_first = {p0_info[105:98], 3'b0};

  function automatic logic [11:0] clamp(input logic signed [16:0] value, input logic [11:0] low, input logic [11:0] high);
    if (value < $signed({5'b0, low}))
      return low;
    else if (value > $signed({5'b0, high}))
      return high;
    else
      return value[11:0];
  endfunction

  flags_t p1_flags;
  logic [11:0]        p1_min;
  logic [3:0][11:0] p1_row0;
  logic [3:0]       p1_row_edge;
  logic [3:0][7:0]  p1_col0;
  logic [3:0]       p1_edge;
  logic [3:0][7:0]  p1_fx;
  logic [3:0][7:0]  p1_fy;
  logic [1:0][10:0] p1_crow0;
  logic [1:0]       p1_crow_edge;
  logic [1:0][6:0]  p1_ccol0;
  logic [1:0]       p1_pair_edge;
  logic [1:0][1:0]  p1_chroma_top;
  logic [2:0][11:1] base_row;
  logic [10:1]      base_odd_chroma_row;

  // The chroma fraction of pixel 2k is bits 8 to 1 of the pixel's own, so from here on
  // only bit 8 is carried and the rest is taken from the luma fraction. Bit 0 of a ring's
  // base row is the ring's parity, and the odd chroma ring never passes row 2047. The
  // second tap row or column is the first plus one, except where the first lies below or
  // on the upper clamp limit, where both are the limit. Only that edge flag is kept.
  logic [3:0][7:0]  base_seq;
  logic [3:0][4:0]  base_slot;

  // Rows of pixels 0 and 3
  // For a supported model ys moves by less than a row across the group and is monotone,
  // so pixels 1 and 2 lie in the row of pixel 0 or of pixel 3, and pixel 2 in the chroma
  // row of one of them, told apart by bit 0 of the row. Only those two pixels are clamped.
  // For other register contents each pixel still gets one of two clamped rows with its
  // edge flag. Of the ys of pixels 1 and 2 only the fraction and the row bits are read.
  // Columns of pixels 0 to 3
  // For a supported model xs rises by at most 3.75 columns across the group, so the
  // column of pixel i is that of pixel 0 plus the difference d (0 to 4) of their low three
  // column bits, and the pair of pixel 2 that of pixel 0 plus 0 to 2. Only pixel 0 is
  // compared with the band start, as its distance from it (held to -8 to 255), and each
  // pixel adds its d and compares the sum with the band width. For other register
  // contents d is taken modulo 8 (pairs modulo 4) and the column still lies in the band.
  // Of the xs of pixels 1 to 3 only the low 11 bits are read.
  logic signed [16:0] band_distance;
  logic signed [9:0]  start_column;
  logic signed [9:0]  span_column;
  logic signed [16:0] pair_distance;
  logic signed [8:0]  start_pair;
  logic signed [8:0]  span_pair;
  logic [3:0][7:0]    column;
  logic [3:0]         column_edge;
  logic [1:0][6:0]    pair;
  logic [1:0]         pair_edge;

  assign band_distance = $signed(17'($signed(p0_xs[0]) >>> 8)) - $signed({5'b0, band_column});
  assign start_column = band_distance < -17'sd8 ? -10'sd8 : band_distance > 17'sd255 ? 10'sd255 : band_distance[9:0];
  assign span_column = p0_band_wrap ? -10'sd1 : $signed({2'b0, p0_band_span});
  assign pair_distance = $signed(17'($signed(p0_xs[0]) >>> 9)) - $signed({6'b0, pair_first});
  assign start_pair = pair_distance < -17'sd4 ? -9'sd4 : pair_distance > 17'sd127 ? 9'sd127 : pair_distance[8:0];
  assign span_pair = p0_pair_wrap ? -9'sd1 : $signed({2'b0, p0_pair_span});

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0]        step;
      logic signed [9:0] place;
      step = p0_xs[i][10:8] - p0_xs[0][10:8];
      place = start_column + $signed({7'b0, step});
      column[i] = place < 0 ? 8'd0 : place > span_column ? p0_band_span : place[7:0];
      column_edge[i] = place < 0 || place >= span_column;
    end
    for (int k = 0; k < 2; k++) begin
      logic [1:0]        step;
      logic signed [8:0] place;
      step = k == 0 ? 2'd0 : p0_xs[2][10:9] - p0_xs[0][10:9];
      place = start_pair + $signed({7'b0, step});
      pair[k] = place < 0 ? 7'd0 : place > span_pair ? p0_pair_span : place[6:0];
      pair_edge[k] = place < 0 || place >= span_pair;
    end
  end

  logic [1:0][11:0] end_row;
  logic [1:0]       end_row_edge;
  logic [1:0][10:0] end_chroma_row;
  logic [1:0]       end_chroma_edge;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      end_row[e] = clamp(17'($signed(p0_ys[3*e]) >>> 8), row_first, row_last);
      end_row_edge[e] = $signed(p0_ys[3*e]) < $signed({4'b0, row_first, 8'b0})
                        || $signed(p0_ys[3*e]) >= $signed({4'b0, row_last, 8'b0});
      end_chroma_row[e] = 11'(clamp(17'($signed(p0_ys[3*e]) >>> 9), {1'b0, chroma_first}, {1'b0, chroma_last}));
      end_chroma_edge[e] = $signed(p0_ys[3*e]) < $signed({4'b0, chroma_first, 9'b0})
                           || $signed(p0_ys[3*e]) >= $signed({4'b0, chroma_last, 9'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      p1_valid <= 1'b0;
    else if (advance)
      p1_valid <= p0_valid;
  end

  always_ff @(posedge gclk) begin
    p1_flags <= p0_flags;
    p1_min <= p0_min;
    for (int r = 0; r < 4; r++) begin
      logic [11:0] first;
      logic [11:0] row;
      first = r < 2 ? p0_info[97:86] : {1'b0, p0_info[73:63]};
      row = first + 12'(first[0] ^ r[0]);
      if (r < 3)
        base_row[r] <= row[11:1];
      else
        base_odd_chroma_row <= row[10:1];
      base_seq[r] <= p0_info[20 + 8*r +: 8];
      base_slot[r] <= p0_info[5*r +: 5];
    end
    for (int i = 0; i < 4; i++) begin
      logic far;
      far = i == 3 || (i != 0 && p0_ys[i][8] != p0_ys[0][8]);
      p1_row0[i] <= end_row[far];
      p1_row_edge[i] <= end_row_edge[far];
      p1_col0[i] <= column[i];
      p1_edge[i] <= column_edge[i];
      p1_fx[i] <= p0_xs[i][7:0];
      p1_fy[i] <= p0_ys[i][7:0];
    end
    for (int k = 0; k < 2; k++) begin
      logic far;
      far = k == 1 && p0_ys[2][9] != p0_ys[0][9];
      p1_crow0[k] <= end_chroma_row[far];
      p1_crow_edge[k] <= end_chroma_edge[far];
      p1_ccol0[k] <= pair[k];
      p1_pair_edge[k] <= pair_edge[k];
      p1_chroma_top[k] <= {p0_xs[2*k][8], p0_ys[2*k][8]};
    end
  end

  // ring references: the oldest row each ring may still be asked for
  // Bit 0 of a ring's row is the ring's parity and is not stored. Both rings of a plane
  // share one target.
  logic [3:0][11:1] ref_row;
  logic [3:0][4:0]  ref_slot;
  logic             ref_strip;
  logic [3:0][11:1] ref_limit;
  logic [3:0][11:0] ring_row;

  // ring bases of the group's strip, registered at the stage before
  logic [3:0][11:0] use_row;
  logic [3:0][7:0]  use_seq;
  logic [3:0][4:0]  use_slot;

  logic [3:0][11:0] base_ring_row;

  assign base_ring_row = {1'b0, base_odd_chroma_row, 1'b1, base_row[2], 1'b0, base_row[1], 1'b1, base_row[0], 1'b0};

  for (genvar r = 0; r < 4; r++) begin : g_base
    assign use_row[r] = p1_flags.strip_bit == ref_strip ? ring_row[r] : base_ring_row[r];
    assign use_seq[r] = p1_flags.strip_bit == ref_strip ? ref_seq[r] : base_seq[r];
    assign use_slot[r] = p1_flags.strip_bit == ref_strip ? ref_slot[r] : base_slot[r];
  end

  typedef struct packed {
    logic        need;
    logic [7:0]  addr;
  } need_t;

  need_t [3:0][1:0][3:0] p2_need;
  flags_t p2_flags;
  logic [11:0]        p2_min;
  logic [3:0][1:0]      p2_luma_row;
  logic [1:0][4:0]      p2_luma_window;
  logic [3:0][1:0][1:0] p2_luma_offset;
  logic [3:0][3:0]      p2_luma_parity;
  logic [3:0][15:0]     p2_luma_fraction;
  logic [1:0][1:0]      p2_chroma_row;
  logic [1:0][3:0]      p2_chroma_window;
  logic [1:0][1:0]      p2_chroma_offset;
  logic [1:0][3:0]      p2_chroma_parity;
  logic [1:0][1:0]      p2_chroma_top;

  // Lowest tap row of the group
  // For a supported model ys is monotone across the group and its first tap row changes
  // at most once, so the lowest first tap row R is that of pixel 0 or pixel 3, and every
  // tap row is R, R + 1 or R + 2. Each pixel keeps only its step from R. For other
  // register contents a pixel is moved to R or R + 1 by its row parity, and its second
  // tap onto its first where that would pass the strip's last row, so every tap row
  // stays inside the strip and every word it selects is one the group books.
  logic [105:0]         p1_info;
  logic [11:0]          low_row;
  logic [10:0]          low_chroma_row;
  logic [3:0][1:0][1:0] row_step;
  logic [1:0][1:0][1:0] chroma_step;

  assign p1_info = strip_info[p1_flags.strip_bit];
  assign low_row = p1_row0[0][1:0] - p1_row0[3][1:0] == 2'd1 ? p1_row0[3] : p1_row0[0];
  assign low_chroma_row = p1_crow0[0][1:0] - p1_crow0[1][1:0] == 2'd1 ? p1_crow0[1] : p1_crow0[0];

  always_comb begin
    logic at_last;
    logic below_last;
    at_last = low_row == p1_info[85:74];
    below_last = low_row + 12'd1 == p1_info[85:74];
    for (int i = 0; i < 4; i++) begin
      logic up;
      logic flat;
      up = (p1_row0[i][0] ^ low_row[0]) && !at_last;
      flat = p1_row_edge[i] || (up ? below_last : at_last);
      row_step[i][0] = {1'b0, up};
      row_step[i][1] = 2'(up) + 2'(!flat);
    end
    at_last = low_chroma_row == p1_info[62:52];
    below_last = low_chroma_row + 11'd1 == p1_info[62:52];
    for (int k = 0; k < 2; k++) begin
      logic up;
      logic flat;
      up = (p1_crow0[k][0] ^ low_chroma_row[0]) && !at_last;
      flat = p1_crow_edge[k] || (up ? below_last : at_last);
      chroma_step[k][0] = {1'b0, up};
      chroma_step[k][1] = 2'(up) + 2'(!flat);
    end
  end

  // ring rows and column words of the group, a stage ahead of the per-bank lists
  flags_t               q_flags;
  logic [11:0]          q_min;
  logic                 q_valid;
  logic [1:0]           q_low_row;
  logic [3:0][1:0][1:0] q_row_step;
  logic [3:0][1:0][4:0] q_ring_slot;
  logic [3:0][7:0]      q_ring_seq;
  logic [3:0]           q_ring_step;
  logic [3:0][1:0]      q_column_parity;
  logic [1:0][3:0]      q_first_word;
  logic [3:0][1:0]      q_word_odd;
  logic [3:0][1:0][1:0] q_offset;
  logic [1:0][4:0]      q_window;
  logic [3:0][15:0]     q_luma_fraction;
  logic [1:0]           q_low_chroma_row;
  logic [1:0][1:0][1:0] q_chroma_step;
  logic [1:0][1:0]      q_pair_parity;
  logic [1:0][3:0]      q_first_cword;
  logic [1:0][1:0]      q_cword_odd;
  logic [1:0][1:0]      q_coffset;
  logic [1:0][3:0]      q_cwindow;
  logic [1:0][1:0]      q_chroma_top;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      q_valid <= 1'b0;
    else if (advance)
      q_valid <= p1_valid;
  end

  always_ff @(posedge gclk) begin
    q_flags <= p1_flags;
    q_min <= p1_min;
    q_low_row <= low_row[1:0];
    q_row_step <= row_step;
    q_low_chroma_row <= low_chroma_row[1:0];
    q_chroma_step <= chroma_step;

    // Row slots of the first two rows of every ring at or above R (ring units k and
    // k + 1 past the ring's base). A row more than the last slot past the base is taken
    // from the last slot, and one below it from the base.
    for (int r = 0; r < 4; r++) begin
      logic [12:0]        first;
      logic signed [12:0] distance;
      logic [4:0]         last;
      logic [4:0]         offset;
      logic               step;
      logic [5:0]         slot;
      logic [4:0]         next_slot;
      first = r < 2 ? {1'b0, low_row} + 13'(low_row[0] ^ r[0]) : {2'b0, low_chroma_row} + 13'(low_chroma_row[0] ^ r[0]);
      distance = $signed({1'b0, first[12:1]}) - $signed({2'b0, use_row[r][11:1]});
      last = r < 2 ? 5'(LUMA_SLOTS - 1) : 5'(CHROMA_SLOTS - 1);
      offset = distance < 0 ? 5'd0 : distance > $signed({8'b0, last}) ? last : distance[4:0];
      step = distance >= 0 && distance < $signed({8'b0, last});
      slot = 6'(use_slot[r]) + 6'(offset);
      if (slot >= 6'(r < 2 ? LUMA_SLOTS : CHROMA_SLOTS))
        slot = slot - 6'(r < 2 ? LUMA_SLOTS : CHROMA_SLOTS);
      next_slot = slot[4:0] == last ? 5'd0 : slot[4:0] + 5'd1;
      q_ring_slot[r][0] <= slot[4:0];
      q_ring_slot[r][1] <= step ? next_slot : slot[4:0];
      q_ring_seq[r] <= use_seq[r] + {3'b0, offset};
      q_ring_step[r] <= step;
    end

    for (int i = 0; i < 4; i++) begin
      q_column_parity[i] <= {p1_col0[i][0] ^ !p1_edge[i], p1_col0[i][0]};
      q_luma_fraction[i] <= {p1_fx[i], p1_fy[i]};
    end

    // Luma column window of every column parity q: the group's lowest tap column of that
    // parity, as the number n of its sample in the bank's row, split into triplets of three
    // samples (n = 3 triplet + phase). Four triplets make a word. Every pixel gets the
    // distance of its own column of parity q from the window start, and the word it lies in.
    // For a supported model the columns rise across the group and the distance is 0 to 2.
    // Any other distance is clamped, and the word follows the clamped distance, so that the
    // tile word each pixel selects is always one that the group has booked. The window
    // starts at the band's last sample at the latest (column 216 has no sample), so that
    // word also stays inside the row slot when the columns fall back across the group.
    for (int q = 0; q < 2; q++) begin
      logic [6:0] first;
      logic [5:0] triplet;
      logic [1:0] phase;
      first = 7'((9'(p1_col0[0]) + 9'(1 - q)) >> 1);
      if (first > 7'd107)
        first = 7'd107;
      triplet = 6'(first / 7'd3);
      phase = 2'(first % 7'd3);
      q_window[q] <= {triplet[2:0], phase};
      q_first_word[q] <= triplet[5:2];
      for (int i = 0; i < 4; i++) begin
        logic [6:0]        column;
        logic signed [7:0] distance;
        logic [1:0]        offset;
        logic [5:0]        reach;
        column = 7'((9'(p1_col0[i]) + 9'(1 - q)) >> 1);
        distance = $signed({1'b0, column}) - $signed({1'b0, first});
        offset = distance < 0 ? 2'd0 : distance > 8'sd2 ? 2'd2 : distance[1:0];
        reach = triplet + 6'({2'b0, phase} + {2'b0, offset} >= 4'd3);
        q_offset[i][q] <= offset;
        q_word_odd[i][q] <= reach[2];
      end
    end
    for (int k = 0; k < 2; k++) begin
      q_pair_parity[k] <= {p1_ccol0[k][0] ^ !p1_pair_edge[k], p1_ccol0[k][0]};
      q_chroma_top[k] <= p1_chroma_top[k];
    end

    // Chroma window of every column parity, as for luma: two pairs from the lower position's
    // pair of that parity on, in triplets of three pairs, two triplets to a word.
    for (int q = 0; q < 2; q++) begin
      logic [5:0] first;
      logic [4:0] triplet;
      logic [1:0] phase;
      first = 6'((8'(p1_ccol0[0]) + 8'(1 - q)) >> 1);
      if (first > 6'd53)
        first = 6'd53;
      triplet = 5'(first / 6'd3);
      phase = 2'(first % 6'd3);
      q_cwindow[q] <= {triplet[1:0], phase};
      q_first_cword[q] <= 4'(triplet[4:1]);
      for (int k = 0; k < 2; k++) begin
        logic [5:0]        column;
        logic signed [6:0] distance;
        logic              offset;
        logic [4:0]        reach;
        column = 6'((8'(p1_ccol0[k]) + 8'(1 - q)) >> 1);
        distance = $signed({1'b0, column}) - $signed({1'b0, first});
        offset = distance > 7'sd0;
        reach = triplet + 5'({2'b0, phase} + {2'b0, offset} >= 3'd3);
        q_coffset[k][q] <= offset;
        q_cword_odd[k][q] <= reach[1];
      end
    end
  end

  // rows and rings of every tap
  // Bank (p, q) takes for every tap the row of parity p and the column of parity q. Its
  // rows of parity p are the first two of ring p at or above R, which differ in row bit 1,
  // and its words are the window's first word and the next, which differ in bit 0. So
  // entry (row bit 1, word bit 0) names one row slot and one word.
  logic [3:0][1:0][1:0] q_row;
  logic [1:0][1:0][1:0] q_crow;
  logic [3:0][1:0]      q_used;

  always_comb begin
    q_used = '0;
    for (int i = 0; i < 4; i++)
      for (int t = 0; t < 2; t++) begin
        q_row[i][t] = q_low_row + q_row_step[i][t];
        q_used[q_row[i][t][0]][q_row_step[i][t][1]] = 1'b1;
      end
    for (int k = 0; k < 2; k++)
      for (int t = 0; t < 2; t++) begin
        q_crow[k][t] = q_low_chroma_row + q_chroma_step[k][t];
        q_used[2 + q_crow[k][t][0]][q_chroma_step[k][t][1]] = 1'b1;
      end
  end

  need_t [3:0][1:0][3:0] need_next;
  logic [3:0][1:0]      luma_row;
  logic [1:0][1:0]      chroma_row;

  // The resampler gets for each pixel and chroma position the row bit 1 of both row parities.
  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 2; p++) begin
        logic r;
        r = q_row[i][0][0] != 1'(p);
        luma_row[i][p] = q_row[i][r][1];
      end
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < 2; p++) begin
        logic r;
        r = q_crow[k][0][0] != 1'(p);
        chroma_row[k][p] = q_crow[k][r][1];
      end
  end

  always_comb begin
    need_next = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        logic [1:0] first_row;
        logic [1:0] first_chroma_row;
        logic [3:0] word;
        logic [3:0] chroma_word;
        first_row = q_low_row + 2'(q_low_row[0] != b[1]);
        word = q_first_word[b[0]] + 4'(q_first_word[b[0]][0] != e[0]);
        need_next[b][0][e].addr = 8'(q_ring_slot[b[1]][first_row[1] != e[1]] * WORDS) + {4'b0, word};
        first_chroma_row = q_low_chroma_row + 2'(q_low_chroma_row[0] != b[1]);
        chroma_word = q_first_cword[b[0]] + 4'(q_first_cword[b[0]][0] != e[0]);
        need_next[b][1][e].addr = 8'(CHROMA_BASE) + 8'(q_ring_slot[2 + b[1]][first_chroma_row[1] != e[1]] * WORDS)
                                  + {4'b0, chroma_word};
      end
      for (int i = 0; i < 4; i++) begin
        logic r;
        if ((q_row[i][0][0] == b[1] || q_row[i][1][0] == b[1])
            && (q_column_parity[i][0] == b[0] || q_column_parity[i][1] == b[0])) begin
          r = q_row[i][0][0] != b[1];
          need_next[b][0][{q_row[i][r][1], q_word_odd[i][b[0]]}].need = 1'b1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        logic r;
        if (q_flags.even_row && (q_crow[k][0][0] == b[1] || q_crow[k][1][0] == b[1])
            && (q_pair_parity[k][0] == b[0] || q_pair_parity[k][1] == b[0])) begin
          r = q_crow[k][0][0] != b[1];
          need_next[b][1][{q_crow[k][r][1], q_cword_odd[k][b[0]]}].need = 1'b1;
        end
      end
    end
  end

  // commit stage
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      p2_valid <= 1'b0;
    else if (advance)
      p2_valid <= q_valid;
  end

  always_ff @(posedge gclk) begin
    p2_flags <= q_flags;
    p2_min <= q_min;
    p2_need <= need_next;
    p2_luma_row <= luma_row;
    p2_luma_window <= q_window;
    p2_luma_offset <= q_offset;
    p2_chroma_row <= chroma_row;
    p2_chroma_window <= q_cwindow;
    p2_chroma_offset <= q_coffset;
    for (int i = 0; i < 4; i++) begin
      p2_luma_parity[i] <= {q_row[i][0][0], q_row[i][1][0], q_column_parity[i][0], q_column_parity[i][1]};
      p2_luma_fraction[i] <= q_luma_fraction[i];
    end
    for (int k = 0; k < 2; k++) begin
      p2_chroma_parity[k] <= {q_crow[k][0][0], q_crow[k][1][0], q_pair_parity[k][0], q_pair_parity[k][1]};
      p2_chroma_top[k] <= q_chroma_top[k];
    end
  end

  // held words and read calendar
  // Held words 0-3 serve luma and 4-7 chroma, so word n of a bank's list is entry n.
  // The first group of a row often needs an entry that the last groups of the row before
  // still use. Its read then goes into slot c + 4 at the earliest, or the group waits.
  localparam int SLOTS = 4;

  typedef struct packed {
    logic       valid;
    logic [7:0] addr;
    logic [2:0] slot;
  } read_t;

  logic  [3:0][7:0][7:0]  held_addr;
  logic  [3:0][7:0][2:0]  held_fresh;
  logic  [3:0][7:0][2:0]  held_used;
  read_t [3:0][SLOTS-2:0] calendar;
  logic  [3:0][SLOTS-1:0] slot_free;
  logic  [3:0]            bank_ready;
  logic  [3:0]            bank_present;
  logic  [2:0]            luma_space;
  logic  [2:0]            chroma_space;
  logic                   space;
  logic                   go;

  // A word is reused while its read lies at most one cycle before the commit, which
  // keeps it within seven cycles of its tap select. A new word may replace a held one
  // only five cycles after that word's last commit, once its last user has selected.
  // The misses of the group in this stage are found a cycle ahead, from the held words
  // as that cycle's bookings leave them, to keep the compares off the commit path.
  logic [3:0][7:0]             miss;
  logic [3:0][7:0]             same;
  logic [3:0][7:0]             book;
  logic [3:0][3:0][7:0]        late;
  logic [3:0][SLOTS-1:0][7:0]  allowed;
  logic [3:0][SLOTS-1:0][7:0]  placed;
  logic [3:0][7:0][1:0]        position;

  // Earliest slot of every miss
  // An entry last used by a commit i cycles ago takes a new word no earlier than slot
  // 4 - i, and a word that it already holds can be read again in any slot. Bit j of
  // held_used is set while that commit lies at most j + 1 cycles back, so a miss may not
  // go before slot k (k = 1 to 3) exactly when bit 3 - k is set.
  always_comb begin
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 8; n++) begin
        late[b][0][n] = miss[b][n];
        for (int k = 1; k < 4; k++)
          late[b][k][n] = miss[b][n] && !same[b][n] && held_used[b][n][3 - k];
        for (int t = 0; t < SLOTS; t++)
          allowed[b][t][n] = t == SLOTS - 1 || same[b][n] || !held_used[b][n][2 - t];
      end
  end

  // Count of eight bits as a thermometer saturated at five (bit j: at least j + 1 set)
  function automatic logic [4:0] at_least(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][3:0] quad;
    logic [4:0]      count;
    for (int p = 0; p < 4; p++)
      pair[p] = {bits[2*p] & bits[2*p+1], bits[2*p] | bits[2*p+1]};
    quad = '0;
    for (int q = 0; q < 2; q++)
      for (int j = 0; j < 4; j++) begin
        if (j < 2)
          quad[q][j] = pair[2*q][j] | pair[2*q+1][j];
        for (int i = 0; i < j; i++)
          if (i < 2 && j - 1 - i < 2)
            quad[q][j] = quad[q][j] | (pair[2*q][i] & pair[2*q+1][j-1-i]);
      end
    count = '0;
    for (int j = 0; j < 5; j++) begin
      if (j < 4)
        count[j] = quad[0][j] | quad[1][j];
      for (int i = 0; i < j; i++)
        if (i < 4 && j - 1 - i < 4)
          count[j] = count[j] | (quad[0][i] & quad[1][j-1-i]);
    end
    return count;
  endfunction

  // All misses of a bank fit in the calendar when, for every k, those that may not go
  // before slot k are no more than the free slots from k on. Slot 3 is always free.
  // These thresholds alone decide the commit, so it waits for no adder and no placement.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_free[b][SLOTS-1] = 1'b1;
      for (int t = 0; t < SLOTS - 1; t++)
        slot_free[b][t] = !calendar[b][t].valid;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [2:0] room;
      bank_ready[b] = 1'b1;
      room = 3'd0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        logic [4:0] count;
        room = room + 3'(slot_free[b][k]);
        count = at_least(late[b][k]);
        if (count[room])
          bank_ready[b] = 1'b0;
      end
    end
  end

  // Free slots are filled in order, each with the lowest remaining miss that may go
  // there. All misses share the last slot, so this places as many as
  // any other choice, and all of them when the bank is ready. A group can need more
  // words of one bank than the calendar holds, so a bank that is not ready still books
  // what it can, and the rest waits for the next cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [7:0] left;
      left = miss[b];
      position[b] = '0;
      for (int t = 0; t < SLOTS; t++) begin
        logic [7:0] open;
        logic       taken;
        open = left & allowed[b][t];
        taken = 1'b0;
        for (int n = 0; n < 8; n++) begin
          placed[b][t][n] = slot_free[b][t] && open[n] && !taken;
          taken = taken || open[n];
          if (placed[b][t][n])
            position[b][n] = 2'(t);
        end
        left = left & ~placed[b][t];
      end
      book[b] = placed[b][0] | placed[b][1] | placed[b][2] | placed[b][3];
    end
  end

  // held words as this cycle's bookings leave them
  // Entry n can only be filled by word n, so the address it would take is known before
  // the bookings are.
  logic [3:0][7:0]      fill;
  logic [3:0][7:0][7:0] fill_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill[b] = '0;
      fill_addr[b] = held_addr[b];
      for (int n = 0; n < 8; n++)
        if (go && book[b][n]) begin
          fill[b][n] = 1'b1;
          fill_addr[b][n] = p2_need[b][n / 4][n % 4].addr;
        end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      miss <= '0;
      same <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        for (int n = 0; n < 8; n++) begin
          logic match;
          logic kept;
          if (advance) begin
            match = fill[b][n] ? p2_need[b][n / 4][n % 4].addr == need_next[b][n / 4][n % 4].addr
                               : held_addr[b][n] == need_next[b][n / 4][n % 4].addr;
            kept = fill[b][n] || held_fresh[b][n] > 3'd1;
            same[b][n] <= match;
            miss[b][n] <= need_next[b][n / 4][n % 4].need && !(match && kept);
          end else begin
            kept = fill[b][n] || (same[b][n] && held_fresh[b][n] > 3'd1);
            same[b][n] <= fill[b][n] || same[b][n];
            miss[b][n] <= p2_need[b][n / 4][n % 4].need && !kept;
          end
        end
    end
  end

  assign space = (p2_flags.index[1:0] != 2'd0 || luma_space != 3'd0)
              && (p2_flags.index[1:0] != 2'd0 || !p2_flags.even_row || chroma_space != 3'd0);

  // Presence of the rows is registered a cycle ahead, both for the group that is here
  // and for the group behind it, and the registered advance picks one. The choice comes
  // after the registers so that synthesis cannot move it in front of the subtractors.
  // Rows only arrive, so a group found present stays present. A bank is ready when
  // every tap row of its row parity is written, chroma on even rows only. Each ring is
  // asked for the rows that the group's taps use of its first two at or above R. The
  // second lies one sequence number past the first where the ring steps, so it is
  // present when the first is 2 to 128 rows behind the written count.
  logic [3:0][7:0] p2_ring_seq;
  logic [3:0]      p2_ring_step;
  logic [3:0][1:0] p2_used;

  always_ff @(posedge gclk) begin
    p2_ring_seq <= q_ring_seq;
    p2_ring_step <= q_ring_step;
    p2_used <= q_used;
  end

  function automatic logic [3:0] rows_present(input logic [3:0][7:0] seq, input logic [3:0] step,
                                              input logic [3:0][1:0] used, input logic even_row,
                                              input logic [3:0][7:0] written);
    logic [3:0] ready;
    for (int r = 0; r < 4; r++) begin
      logic [7:0] ahead;
      logic       first;
      logic       second;
      ahead = written[r] - seq[r];
      first = ahead != 8'd0 && !ahead[7];
      second = step[r] ? ahead == 8'd128 || (!ahead[7] && ahead > 8'd1) : first;
      ready[r] = !(r < 2 || even_row) || ((first || !used[r][0]) && (second || !used[r][1]));
    end
    return {ready[1] && ready[3], ready[1] && ready[3], ready[0] && ready[2], ready[0] && ready[2]};
  endfunction

  logic [3:0] present_next;
  logic [3:0] present_here;
  logic       advanced;

  always_ff @(posedge clk) begin
    present_next <= rows_present(q_ring_seq, q_ring_step, q_used, q_flags.even_row, done_seq);
    present_here <= rows_present(p2_ring_seq, p2_ring_step, p2_used, p2_flags.even_row, done_seq);
    advanced <= advance;
  end

  assign bank_present = advanced ? present_next : present_here;

  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      started <= 1'b0;
    else if (commit)
      started <= 1'b1;
  end

  assign go = p3_valid && (&bank_present) && space && (started || primed);
  assign commit = go && (&bank_ready);
  assign advance = !p3_valid || commit;
  assign p3_valid = p2_valid;

  // bookings, then the calendar moves by one slot
  // Only free slots are booked, so every slot ORs in the one miss placed there.
  read_t [3:0][SLOTS-1:0] booking;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      booking[b] = {read_t'('0), calendar[b]};
      for (int t = 0; t < SLOTS; t++)
        for (int n = 0; n < 8; n++)
          if (go && placed[b][t][n])
            booking[b][t] = booking[b][t] | read_t'{1'b1, p2_need[b][n / 4][n % 4].addr, 3'(n)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      held_fresh <= '0;
      held_used <= '0;
      calendar <= '0;
      read_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        read_valid[b] <= booking[b][0].valid;
        calendar[b] <= booking[b][SLOTS-1:1];
        for (int n = 0; n < 8; n++) begin
          held_fresh[b][n] <= held_fresh[b][n] == 3'd0 ? 3'd0 : held_fresh[b][n] - 3'd1;
          held_used[b][n] <= commit && p2_need[b][n / 4][n % 4].need ? 3'b111 : {held_used[b][n][1:0], 1'b0};
          if (go && book[b][n])
            held_fresh[b][n] <= 3'(position[b][n]) + 3'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read_addr[b] <= booking[b][0].addr;
      read_slot[b] <= booking[b][0].slot;
      held_addr[b] <= fill_addr[b];
    end
  end

  // output space, counted in beats
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      luma_space <= 3'(CREDITS);
      chroma_space <= 3'(CREDITS);
    end else begin
      luma_space <= luma_space + 3'(luma_credit) - 3'(commit && p2_flags.index[1:0] == 2'd0);
      chroma_space <= chroma_space + 3'(chroma_credit)
                      - 3'(commit && p2_flags.index[1:0] == 2'd0 && p2_flags.even_row);
    end
  end

  // reference update at the first group of every row, reload at every strip
  assign release_info = commit && p2_flags.first_group && p2_flags.first_row && !p2_flags.first_strip;
  assign release_parity = !p2_flags.strip_bit;

  logic [105:0] p2_info;
  assign p2_info = strip_info[p2_flags.strip_bit];

  always_comb begin
    for (int r = 0; r < 4; r++)
      ring_row[r] = {ref_row[r], r[0]};
  end

  // A ring's reference moves while its row + 2 <= target T. With row = 2 ref_row + parity
  // that is ref_row < (T - parity) / 2, so the limit is formed when the target changes and
  // the move compares two 11-bit registers. The sum row + 2 would also wrap at row 4094.
  // T is the smaller of the group's row and the strip's last row, and both are halved, and
  // for odd rings decremented, before the choice, to keep the decrement off the compare.
  function automatic logic [11:1] odd_limit(input logic [11:0] target);
    return target[11:1] - 11'(target[11:1] != 11'd0 && !target[0]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ref_strip <= 1'b1;
      ref_row <= '0;
      ref_seq <= '0;
      ref_slot <= '0;
      ref_limit <= '0;
    end else if (commit && p2_flags.first_group && p2_flags.first_row) begin
      ref_strip <= p2_flags.strip_bit;
      ref_limit <= '0;
      for (int r = 0; r < 4; r++) begin
        logic [11:0] first;
        logic [11:0] row;
        first = r < 2 ? p2_info[97:86] : {1'b0, p2_info[73:63]};
        row = first + 12'(first[0] ^ r[0]);
        ref_row[r] <= row[11:1];
        ref_seq[r] <= p2_info[20 + 8*r +: 8];
        ref_slot[r] <= p2_info[5*r +: 5];
      end
    end else begin
      if (commit && p2_flags.first_group) begin
        logic [11:0] luma_last;
        logic [11:0] chroma_min;
        logic [11:0] chroma_last;
        logic        luma_held;
        logic        chroma_held;
        luma_last = p2_info[85:74];
        chroma_min = {1'b0, p2_min[11:1]};
        chroma_last = {1'b0, p2_info[62:52]};
        luma_held = p2_min > luma_last;
        chroma_held = chroma_min > chroma_last;
        ref_limit[0] <= luma_held ? luma_last[11:1] : p2_min[11:1];
        ref_limit[1] <= luma_held ? odd_limit(luma_last) : odd_limit(p2_min);
        ref_limit[2] <= chroma_held ? chroma_last[11:1] : chroma_min[11:1];
        ref_limit[3] <= chroma_held ? odd_limit(chroma_last) : odd_limit(chroma_min);
      end
      for (int r = 0; r < 4; r++) begin
        if (ref_row[r] < ref_limit[r] && ref_seq[r] != done_seq[r]) begin
          ref_row[r] <= ref_row[r] + 11'd1;
          ref_seq[r] <= ref_seq[r] + 8'd1;
          ref_slot[r] <= ref_slot[r] == 5'(r < 2 ? LUMA_SLOTS - 1 : CHROMA_SLOTS - 1) ? 5'd0 : ref_slot[r] + 5'd1;
        end
      end
    end
  end

  // committed group
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      group_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      group_valid <= commit;
      if (commit && p2_flags.last_group && p2_flags.last_row && p2_flags.last_strip)
        finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit)
      group <= {p2_flags.even_row, p2_flags.index, p2_flags.last_group, p2_flags.last_row, p2_flags.last_pair_row,
                p2_luma_window, p2_luma_row, p2_luma_offset, p2_luma_parity, p2_luma_fraction,
                p2_chroma_window, p2_chroma_row, p2_chroma_offset, p2_chroma_parity, p2_chroma_top};
  end

endmodule
