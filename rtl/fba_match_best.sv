// Best candidate of a search: the sums of one step are scanned two at a time against the running best
module fba_match_best #(
  parameter int CANDIDATES   = 16,
  parameter int COARSE_LIMIT = 32,
  parameter int FINE_LIMIT   = 9
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         capture,
  input  logic                         restart,
  input  logic [CANDIDATES-1:0][17:0]  sums,
  input  logic [4:0]                   step_y,
  input  logic [4:0]                   step_x,
  input  logic                         fine,
  output logic                         busy,
  output logic [17:0]                  best_sad,
  output logic [4:0]                   best_x,
  output logic [4:0]                   best_y
);

  localparam int C = CANDIDATES;
  localparam int PAIRS = (C + 1) / 2;

  logic [2*PAIRS-1:0][17:0] held;
  logic [5:0]               x;
  logic [4:0]               y;
  logic [5:1]               x_upper;
  logic                     x_odd;
  logic                     limit_fine;
  logic [5:0]               limit;
  logic [4:0]               pairs_left;
  logic                     best_valid;
  logic                     gclk;

  fba_cg u_cg_held (.clk(clk), .rst_n(rst_n), .en(capture | busy), .test_en(scan_en), .gclk(gclk));

  always_ff @(posedge gclk) begin
    if (capture) begin
      for (int k = 0; k < 2*PAIRS; k++)
        held[k] <= (k < C) ? sums[k] : 18'h3FFFF;
    end else begin
      for (int k = 0; k < 2*PAIRS-2; k++)
        held[k] <= held[k+2];
    end
  end

  // Ties keep the earlier candidate in raster order, so the comparison runs on {sad, y, x} and not on the sad alone.
  logic [27:0] key0;
  logic [27:0] key1;
  logic [27:0] key_best;
  logic        take0;
  logic        take1;
  logic [27:0] middle;
  logic        middle_valid;

  assign key0 = {held[0], y, x[4:0]};
  assign key1 = {held[1], y, x[4:0] + 5'd1};
  assign key_best = {best_sad, best_y, best_x};
  assign take0 = (x < limit) && (!best_valid || key0 < key_best);
  assign middle = take0 ? key0 : key_best;
  assign middle_valid = best_valid | take0;
  // both comparisons of the second candidate run side by side with the first
  assign take1 = (x + 6'd1 < limit) && (take0 ? (held[1] < held[0]) : (!best_valid || key1 < key_best));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
        if (restart)
          best_valid <= 1'b0;
      end else if (busy) begin
        best_valid <= middle_valid | take1;
        if (pairs_left == 5'd1)
          busy <= 1'b0;
      end
    end
  end

  // Columns advance by two, so with an even candidate count every step starts at an even column
  assign x = {x_upper, x_odd};
  assign limit = limit_fine ? 6'(FINE_LIMIT) : 6'(COARSE_LIMIT);

  if (C % 2 == 0) begin : g_even
    assign x_odd = 1'b0;
  end else begin : g_odd
    always_ff @(posedge clk) begin
      if (capture) begin
        x_odd <= step_x[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      x_upper <= {1'b0, step_x[4:1]};
      y <= step_y;
      limit_fine <= fine;
      pairs_left <= 5'(PAIRS);
    end else if (busy) begin
      x_upper <= x_upper + 5'd1;
      pairs_left <= pairs_left - 5'd1;
      {best_sad, best_y, best_x} <= take1 ? key1 : middle;
    end
  end

endmodule
