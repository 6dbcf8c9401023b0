// Held tile words and bilinear resampling. Every bank keeps eight luma words (four for
// even and four for odd output rows) and four chroma words, written straight from the
// macro in the cycle after the read. A committed group
// arrives four cycles before its words are all held, picks one sample per bank for each
// tap, and goes through two interpolation stages, horizontal then vertical.
module fba_warp_resample (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [3:0]            capture,
  input  logic [3:0][3:0]       capture_slot,
  input  logic [3:0][127:0]     rdata,
  input  logic                  group_valid,
  input  logic [265:0]          group,
  output logic                  out_valid,
  output logic                  out_even_row,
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
    logic                 last_strip;
    logic [3:0][3:0][5:0] luma_pick;
    logic [3:0][3:0]      luma_parity;
    logic [3:0][15:0]     luma_fraction;
    logic [1:0][3:0][4:0] chroma_pick;
    logic [1:0][3:0]      chroma_parity;
    logic [1:0][15:0]     chroma_fraction;
  } group_t;

  // held words
  logic [3:0][7:0][119:0] luma_word;
  logic [3:0][3:0][119:0] chroma_word;

  for (genvar b = 0; b < 4; b++) begin : g_held
    logic gclk;
    logic [7:0][119:0] luma_held;
    logic [3:0][119:0] chroma_held;
    fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(capture[b]), .test_en(scan_en), .gclk(gclk));

    always_ff @(posedge gclk) begin
      if (capture_slot[b][3])
        chroma_held[capture_slot[b][1:0]] <= rdata[b][119:0];
      else
        luma_held[capture_slot[b][2:0]] <= rdata[b][119:0];
    end

    assign luma_word[b] = luma_held;
    assign chroma_word[b] = chroma_held;
  end

  // delay to the select cycle
  logic [4:0] delay_valid;
  logic [2:0] stage_valid;
  group_t     delay1;
  group_t     delay2;
  group_t     delay3;
  group_t     delay4;
  group_t     picked;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      delay_valid <= '0;
      stage_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[3:0], group_valid};
      stage_valid <= {stage_valid[1:0], delay_valid[4]};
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

  // tap select: one sample per bank, then banks to taps by parity
  logic [3:0][3:0][9:0] luma_tap;
  logic [1:0][1:0][3:0][9:0] chroma_tap;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0][9:0] sample;
      logic [3:0]      parity;
      for (int b = 0; b < 4; b++) begin
        logic [5:0] pick;
        pick = picked.luma_pick[i][b];
        sample[b] = luma_word[b][{!picked.even_row, pick[5:4]}][10 * pick[3:0] +: 10];
      end
      parity = picked.luma_parity[i];
      luma_tap[i][0] = sample[{parity[3], parity[1]}];
      luma_tap[i][1] = sample[{parity[3], parity[0]}];
      luma_tap[i][2] = sample[{parity[2], parity[1]}];
      luma_tap[i][3] = sample[{parity[2], parity[0]}];
    end
    for (int k = 0; k < 2; k++) begin
      logic [3:0][19:0] pair;
      logic [3:0]       parity;
      for (int b = 0; b < 4; b++) begin
        logic [4:0] pick;
        pick = picked.chroma_pick[k][b];
        pair[b] = chroma_word[b][pick[4:3]][20 * pick[2:0] +: 20];
      end
      parity = picked.chroma_parity[k];
      for (int c = 0; c < 2; c++) begin
        chroma_tap[k][c][0] = pair[{parity[3], parity[1]}][10*c +: 10];
        chroma_tap[k][c][1] = pair[{parity[3], parity[0]}][10*c +: 10];
        chroma_tap[k][c][2] = pair[{parity[2], parity[1]}][10*c +: 10];
        chroma_tap[k][c][3] = pair[{parity[2], parity[0]}][10*c +: 10];
      end
    end
  end

  // six bilinear units: four luma pixels, then Cb and Cr of two chroma positions
  logic [7:0][3:0][9:0] tap;
  logic [7:0][7:0]      across;
  logic [7:0][7:0]      down;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tap[i] = luma_tap[i];
      across[i] = picked.luma_fraction[i][15:8];
      down[i] = picked.luma_fraction[i][7:0];
    end
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 2; c++) begin
        tap[4 + 2*k + c] = chroma_tap[k][c];
        across[4 + 2*k + c] = picked.chroma_fraction[k][15:8];
        down[4 + 2*k + c] = picked.chroma_fraction[k][7:0];
      end
    end
  end

  typedef struct packed {
    logic       even_row;
    logic [4:0] index;
    logic       last_group;
    logic       last_row;
    logic       last_pair_row;
  } tag_t;

  tag_t            tag1;
  tag_t            tag2;
  logic [7:0][1:0][9:0] base1;
  logic [7:0][1:0][10:0] step1;
  logic [7:0][7:0] across1;
  logic [7:0][7:0] down1;
  logic [7:0][17:0] top2;
  logic [7:0][17:0] bottom2;
  logic [7:0][7:0]  down2;

  always_ff @(posedge gclk) begin
    tag1 <= '{picked.even_row, picked.index, picked.last_group, picked.last_row,
             picked.last_pair_row};
    for (int u = 0; u < 8; u++) begin
      base1[u][0] <= tap[u][0];
      base1[u][1] <= tap[u][2];
      step1[u][0] <= 11'({1'b0, tap[u][1]} - {1'b0, tap[u][0]});
      step1[u][1] <= 11'({1'b0, tap[u][3]} - {1'b0, tap[u][2]});
    end
    across1 <= across;
    down1 <= down;
  end

  // horizontal
  always_ff @(posedge gclk) begin
    tag2 <= tag1;
    down2 <= down1;
    for (int u = 0; u < 8; u++) begin
      logic signed [10:0] step_top;
      logic signed [10:0] step_bottom;
      logic signed [8:0]  fraction;
      logic signed [19:0] product_top;
      logic signed [19:0] product_bottom;
      step_top = $signed(step1[u][0]);
      step_bottom = $signed(step1[u][1]);
      fraction = $signed({1'b0, across1[u]});
      product_top = step_top * fraction;
      product_bottom = step_bottom * fraction;
      top2[u] <= 18'($signed({2'b0, base1[u][0], 8'b0}) + product_top);
      bottom2[u] <= 18'($signed({2'b0, base1[u][1], 8'b0}) + product_bottom);
    end
  end

  // vertical with rounding
  always_ff @(posedge gclk) begin
    out_even_row <= tag2.even_row;
    out_index <= tag2.index;
    out_last_group <= tag2.last_group;
    out_last_row <= tag2.last_row;
    out_last_pair_row <= tag2.last_pair_row;
    for (int u = 0; u < 8; u++) begin
      logic signed [18:0] step;
      logic signed [8:0]  fraction;
      logic signed [27:0] product;
      logic signed [27:0] sum;
      step = $signed({1'b0, bottom2[u]}) - $signed({1'b0, top2[u]});
      fraction = $signed({1'b0, down2[u]});
      product = step * fraction;
      sum = $signed({2'b0, top2[u], 8'b0}) + product + 28'sd32768;
      if (u < 4)
        out_luma[u] <= sum[25:16];
      else
        out_chroma[u - 4] <= sum[25:16];
    end
  end

  assign out_valid = stage_valid[2];

endmodule
