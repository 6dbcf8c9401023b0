// Held tile words and bilinear resampling. Every bank keeps four luma and four chroma
// words, each written straight from the macro in the cycle after its read. A group
// arrives the cycle after its commit and is selected five cycles later, once all its
// reads have been captured. The select cuts a window of three luma samples per bank and
// row, from which every pixel takes one sample per bank, and the interpolation takes one
// stage horizontally and one vertically.
module fba_warp_resample (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [3:0]            capture,
  input  logic [3:0][2:0]       capture_slot,
  input  logic [3:0][127:0]     rdata,
  input  logic                  group_valid,
  input  logic [150:0]          group,
  output logic                  out_luma_valid,
  output logic                  out_chroma_valid,
  output logic [4:0]            out_index,
  output logic                  out_last_group,
  output logic                  out_last_row,
  output logic                  out_last_pair_row,
  output logic [3:0][9:0]       out_luma,
  output logic [3:0][9:0]       out_chroma,
  output logic                  busy
);

  typedef struct packed {
    logic                 even_row;
    logic [4:0]           index;
    logic                 last_group;
    logic                 last_row;
    logic                 last_pair_row;
    logic [1:0][4:0]      luma_window;
    logic [3:0][1:0]      luma_row;
    logic [3:0][1:0][1:0] luma_offset;
    logic [3:0][3:0]      luma_parity;
    logic [3:0][15:0]     luma_fraction;
    logic [1:0][3:0]      chroma_window;
    logic [1:0][1:0]      chroma_row;
    logic [1:0][1:0]      chroma_offset;
    logic [1:0][3:0]      chroma_parity;
    logic [1:0][1:0]      chroma_top;
  } group_t;

  typedef struct packed {
    logic       even_row;
    logic [4:0] index;
    logic       last_group;
    logic       last_row;
    logic       last_pair_row;
  } tag_t;

  localparam int STAGES = 3;

  // held words, one clock gate each
  logic [3:0][7:0][11:0][9:0] held;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 8; h++) begin : g_word
      logic gclk;
      fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(capture[b] && capture_slot[b] == 3'(h)), .test_en(scan_en),
                   .gclk(gclk));

      always_ff @(posedge gclk) begin
        held[b][h] <= rdata[b][119:0];
      end
    end
  end

  // delay to the select cycle
  logic [4:0]        delay_valid;
  logic [STAGES-1:0] stage_valid;
  group_t            delay1;
  group_t            delay2;
  group_t            delay3;
  group_t            delay4;
  group_t            picked;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      delay_valid <= '0;
      stage_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[3:0], group_valid};
      stage_valid <= {stage_valid[STAGES-2:0], delay_valid[4]};
    end
  end

  assign busy = group_valid || (|delay_valid) || (|stage_valid);

  logic gclk;
  fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(busy), .test_en(scan_en), .gclk(gclk));

  always_ff @(posedge gclk) begin
    delay1 <= group;
    delay2 <= delay1;
    delay3 <= delay2;
    delay4 <= delay3;
    picked <= delay4;
  end

  // luma and chroma entries
  logic [3:0][3:0][11:0][9:0] luma_set;
  logic [3:0][3:0][5:0][19:0] chroma_set;

  always_comb begin
    for (int b = 0; b < 4; b++)
      for (int e = 0; e < 4; e++) begin
        luma_set[b][e] = held[b][e];
        chroma_set[b][e] = held[b][4 + e];
      end
  end

  // Windows: for every bank and row entry the samples of the bank's column parity from
  // the group's lowest tap column on, three for luma and two chroma pairs. The two words
  // of a row entry are seen as triplets of samples (eight luma, four chroma), and the window
  // lies in triplet t and the start of the next one, from the phase on. Each pixel then
  // takes one of the six luma samples of its bank, each chroma position one of four pairs.
  function automatic logic [9:0] sample_at(input logic [2:0][9:0] samples, input logic [1:0] offset);
    return offset == 2'd0 ? samples[0] : offset == 2'd1 ? samples[1] : samples[2];
  endfunction

  function automatic logic [19:0] pair_at(input logic [2:0][19:0] pairs, input logic [1:0] offset);
    return offset == 2'd0 ? pairs[0] : offset == 2'd1 ? pairs[1] : pairs[2];
  endfunction

  logic [3:0][1:0][2:0][9:0]  luma_cut;
  logic [3:0][1:0][1:0][19:0] chroma_cut;

  always_comb begin
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 2; r++) begin
        logic [7:0][2:0][9:0]  triplets;
        logic [4:0][9:0]       span;
        logic [2:0]            first;
        logic [3:0][2:0][19:0] pair_triplets;
        logic [3:0][19:0]      pair_span;
        logic [1:0]            pair_first;
        for (int t = 0; t < 8; t++)
          triplets[t] = luma_set[b][2*r + t/4][3*(t%4) +: 3];
        first = picked.luma_window[b % 2][4:2];
        span = {triplets[first + 3'd1][1:0], triplets[first]};
        for (int j = 0; j < 3; j++)
          luma_cut[b][r][j] = sample_at(span[j +: 3], picked.luma_window[b % 2][1:0]);
        for (int t = 0; t < 4; t++)
          pair_triplets[t] = chroma_set[b][2*r + t/2][3*(t%2) +: 3];
        pair_first = picked.chroma_window[b % 2][3:2];
        pair_span = {pair_triplets[pair_first + 2'd1][0], pair_triplets[pair_first]};
        for (int j = 0; j < 2; j++)
          chroma_cut[b][r][j] = pair_at(pair_span[j +: 3], picked.chroma_window[b % 2][1:0]);
      end
  end

  // Taps by bank: sample b of a unit comes from bank b, row parity b / 2 and column
  // parity b % 2. The weights below are taken towards the odd row and the odd column.
  logic [7:0][3:0][9:0] tap;

  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int b = 0; b < 4; b++)
        tap[i][b] = sample_at(luma_cut[b][picked.luma_row[i][b / 2]], picked.luma_offset[i][b % 2]);
    for (int k = 0; k < 2; k++)
      for (int b = 0; b < 4; b++) begin
        logic [19:0] pair;
        pair = chroma_cut[b][picked.chroma_row[k][b / 2]][picked.chroma_offset[k][b % 2]];
        tap[4 + 2*k][b] = pair[9:0];
        tap[5 + 2*k][b] = pair[19:10];
      end
  end

  // eight bilinear units: four luma pixels, then Cb and Cr of two chroma positions
  // Cb and Cr of a position share its weights, so there are six weights for eight units.
  // The chroma fraction of position k is bits 8 to 1 of the fraction of luma pixel 2k.
  logic [5:0][7:0] across;
  logic [5:0][7:0] down;
  logic [5:0][3:0] parity;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      across[i] = picked.luma_fraction[i][15:8];
      down[i] = picked.luma_fraction[i][7:0];
      parity[i] = picked.luma_parity[i];
    end
    for (int k = 0; k < 2; k++) begin
      across[4 + k] = {picked.chroma_top[k][1], picked.luma_fraction[2*k][15:9]};
      down[4 + k] = {picked.chroma_top[k][0], picked.luma_fraction[2*k][7:1]};
      parity[4 + k] = picked.chroma_parity[k];
    end
  end

  function automatic int weight_of(input int unit);
    return unit < 4 ? unit : 4 + (unit - 4) / 2;
  endfunction

  // Weight of the odd tap, from the fraction and the parities of the near and far tap.
  // Where the far tap is clamped onto the near one both have one parity, and the whole
  // weight goes to the near tap.
  function automatic logic [8:0] toward_odd(input logic [7:0] fraction, input logic near, input logic far);
    if (near == far)
      return {near, 8'b0};
    else if (near)
      return 9'd256 - {1'b0, fraction};
    else
      return {1'b0, fraction};
  endfunction

  // Radix-4 digits of a weight (0 to 256), each as {negative, twice, once}. The weights
  // are known a stage before their products, so their digits are registered there and
  // the product stages only select and add.
  function automatic logic [4:0][2:0] digits(input logic [8:0] weight);
    logic [10:0] bits;
    bits = {1'b0, weight, 1'b0};
    for (int k = 0; k < 5; k++) begin
      logic [2:0] window;
      window = bits[2*k +: 3];
      digits[k] = {window[2], (window == 3'b100) || (window == 3'b011), window[1] ^ window[0]};
    end
  endfunction

  // One partial product, inverted for a negative digit; the digit's +1 comes separately.
  function automatic logic [27:0] partial(input logic signed [19:0] value, input logic [2:0] digit, input int k);
    logic [27:0] magnitude;
    magnitude = digit[0] ? 28'(value) : digit[1] ? 28'(value) <<< 1 : 28'd0;
    if (digit[2])
      magnitude = ~magnitude;
    return magnitude << (2 * k);
  endfunction

  function automatic logic [27:0] product(input logic signed [19:0] value, input logic [4:0][2:0] weight);
    logic [27:0] sum;
    sum = '0;
    for (int k = 0; k < 5; k++)
      sum = sum + partial(value, weight[k], k) + (28'(weight[k][2]) << (2 * k));
    return sum;
  endfunction

  // Digit 4 of a weight up to 256 is 0 or +1 and is stored as one bit.
  function automatic logic [4:0][2:0] whole(input logic [3:0][2:0] low, input logic top);
    return {{2'b0, top}, low};
  endfunction

  tag_t [STAGES-2:0]    tag;
  logic                 out_valid;
  logic                 out_even_row;
  logic [7:0][3:0][9:0] tap1;
  logic [5:0][3:0][2:0] across1;
  logic [5:0]           across_top1;
  logic [5:0][8:0]      down1;
  logic [7:0][17:0]     top2;
  logic [7:0][18:0]     rise2;
  logic [5:0][3:0][2:0] down2;
  logic [5:0]           down_top2;

  always_ff @(posedge gclk) begin
    tag[0] <= '{picked.even_row, picked.index, picked.last_group, picked.last_row, picked.last_pair_row};
    for (int s = 1; s < STAGES - 1; s++)
      tag[s] <= tag[s - 1];
  end

  // tap register with the digits of the horizontal weights
  always_ff @(posedge gclk) begin
    tap1 <= tap;
    for (int w = 0; w < 6; w++) begin
      logic [4:0][2:0] right;
      right = digits(toward_odd(across[w], parity[w][1], parity[w][0]));
      across1[w] <= right[3:0];
      across_top1[w] <= right[4][0];
      down1[w] <= toward_odd(down[w], parity[w][3], parity[w][2]);
    end
  end

  // horizontal: the top row and the difference of the rows, one product each
  // With a to d the taps of even and odd row and column, top = 256 a + (b - a) x and
  // rise = 256 (c - a) + ((d - c) - (b - a)) x give the same integer as the weighted sums.
  always_ff @(posedge gclk) begin
    for (int w = 0; w < 6; w++) begin
      logic [4:0][2:0] vertical;
      vertical = digits(down1[w]);
      down2[w] <= vertical[3:0];
      down_top2[w] <= vertical[4][0];
    end
    for (int u = 0; u < 8; u++) begin
      logic signed [10:0] step;
      logic signed [10:0] down_step;
      logic signed [11:0] bend;
      logic [27:0]        top;
      logic [27:0]        rise;
      logic [4:0][2:0]    right;
      right = whole(across1[weight_of(u)], across_top1[weight_of(u)]);
      step = $signed({1'b0, tap1[u][1]}) - $signed({1'b0, tap1[u][0]});
      down_step = $signed({1'b0, tap1[u][2]}) - $signed({1'b0, tap1[u][0]});
      bend = $signed({1'b0, tap1[u][3]}) - $signed({1'b0, tap1[u][2]}) - 12'(step);
      top = {10'b0, tap1[u][0], 8'b0} + product(20'(step), right);
      rise = (28'(down_step) << 8) + product(20'(bend), right);
      top2[u] <= top[17:0];
      rise2[u] <= rise[18:0];
    end
  end

  // vertical with rounding
  always_ff @(posedge gclk) begin
    out_even_row <= tag[STAGES-2].even_row;
    out_index <= tag[STAGES-2].index;
    out_last_group <= tag[STAGES-2].last_group;
    out_last_row <= tag[STAGES-2].last_row;
    out_last_pair_row <= tag[STAGES-2].last_pair_row;
    for (int u = 0; u < 8; u++) begin
      logic [27:0] sum;
      sum = {2'b0, top2[u], 8'b0} + product(20'($signed(rise2[u])), whole(down2[weight_of(u)], down_top2[weight_of(u)]))
            + 28'd32768;
      if (u < 4)
        out_luma[u] <= sum[25:16];
      else
        out_chroma[u - 4] <= sum[25:16];
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_luma_valid = out_valid;
  assign out_chroma_valid = out_valid && out_even_row;

endmodule
