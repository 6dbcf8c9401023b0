// Coordinate generator: evaluates the model exactly at one output pixel a cycle.
// The model registers are first limited to the supported range, then
// xs = cx + dx (s + k (dx^2 + dy^2) / 4^N) + tx is formed in eleven stages with
// the wide products split into parts that are added in the following stage.
// Results carry 8 fractional bits and leave in request order with their tag.
module fba_coord
  import fba_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  fba_cfg_t           cfg,
  input  fba_model_t         model,
  input  logic               in_valid,
  input  logic [12:0]        in_x,
  input  logic [12:0]        in_y,
  input  logic               in_tag,
  output logic               out_valid,
  output logic signed [23:0] out_xs,
  output logic signed [23:0] out_ys,
  output logic               out_tag
);

  localparam int STAGES = 11;

  // limited model
  logic signed [31:0] model_s;
  logic signed [31:0] model_k;
  logic signed [31:0] model_tx;
  logic signed [31:0] model_ty;
  logic [24:0]        scale;
  logic signed [21:0] radial;
  logic signed [24:0] shift_x;
  logic signed [24:0] shift_y;

  assign model_s  = model.s;
  assign model_k  = model.k;
  assign model_tx = model.tx;
  assign model_ty = model.ty;

  always_ff @(posedge clk) begin
    scale   <= model_s < S_MIN ? 25'(S_MIN) : model_s > S_MAX ? 25'(S_MAX) : model_s[24:0];
    radial  <= model_k < K_MIN ? 22'(K_MIN) : model_k > K_MAX ? 22'(K_MAX) : model_k[21:0];
    shift_x <= model_tx < T_MIN ? 25'(T_MIN) : model_tx > T_MAX ? 25'(T_MAX) : model_tx[24:0];
    shift_y <= model_ty < T_MIN ? 25'(T_MIN) : model_ty > T_MAX ? 25'(T_MAX) : model_ty[24:0];
  end

  // stage valids and tags
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[STAGES-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    tag <= {tag[STAGES-2:0], in_tag};
  end

  logic gclk;
  fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(in_valid | (|valid)), .test_en(scan_en), .gclk(gclk));

  // input
  logic [12:0] x0;
  logic [12:0] y0;
  always_ff @(posedge gclk) begin
    x0 <= in_x;
    y0 <= in_y;
  end

  // offsets from the centre
  logic signed [13:0] dx1;
  logic signed [13:0] dy1;
  always_ff @(posedge gclk) begin
    dx1 <= $signed({1'b0, x0}) - $signed({1'b0, cfg.center_x});
    dy1 <= $signed({1'b0, y0}) - $signed({1'b0, cfg.center_y});
  end

  // squares
  // Bit 1 of a square is always zero and bit 0 equals bit 0 of the offset, so only bits
  // 2 and up are registered.
  logic signed [13:0] dx2;
  logic signed [13:0] dy2;
  logic [25:2]        square_x2;
  logic [25:2]        square_y2;
  always_ff @(posedge gclk) begin
    logic [25:0] square_x;
    logic [25:0] square_y;
    square_x = 26'(dx1 * dx1);
    square_y = 26'(dy1 * dy1);
    dx2 <= dx1;
    dy2 <= dy1;
    square_x2 <= square_x[25:2];
    square_y2 <= square_y[25:2];
  end

  // radius
  logic signed [13:0] dx3;
  logic signed [13:0] dy3;
  logic [26:0]        radius3;
  always_ff @(posedge gclk) begin
    dx3 <= dx2;
    dy3 <= dy2;
    radius3 <= 27'({square_x2, 1'b0, dx2[0]}) + 27'({square_y2, 1'b0, dy2[0]});
  end

  // multiples 0 to 7 of the radial coefficient, fixed for the job
  // The coefficient is limited to +-2^20, so seven times it fits in 24 bits. The two low
  // bits of seven times it are those of three times it and are not stored again.
  logic signed [23:0] radial3;
  logic signed [23:0] radial5;
  logic signed [23:2] radial7;
  logic signed [24:0] radial_multiple [8];
  always_ff @(posedge clk) begin
    logic signed [24:0] seven;
    seven = 25'(radial) * 25'sd7;
    radial3 <= 24'(25'(radial) * 25'sd3);
    radial5 <= 24'(25'(radial) * 25'sd5);
    radial7 <= seven[23:2];
  end

  always_comb begin
    radial_multiple[0] = '0;
    radial_multiple[1] = 25'(radial);
    radial_multiple[2] = 25'(radial) <<< 1;
    radial_multiple[3] = 25'(radial3);
    radial_multiple[4] = 25'(radial) <<< 2;
    radial_multiple[5] = 25'(radial5);
    radial_multiple[6] = 25'(radial3) <<< 1;
    radial_multiple[7] = 25'($signed({radial7, radial3[1:0]}));
  end

  // radial products, the radius in three parts of nine bits, each in octal digits
  logic signed [13:0] dx4;
  logic signed [13:0] dy4;
  logic signed [2:0][31:0] product4;
  always_ff @(posedge gclk) begin
    dx4 <= dx3;
    dy4 <= dy3;
    for (int i = 0; i < 3; i++) begin
      logic [8:0] part;
      part = radius3[9*i +: 9];
      product4[i] <= (32'(radial_multiple[part[8:6]]) <<< 6) + (32'(radial_multiple[part[5:3]]) <<< 3)
                     + 32'(radial_multiple[part[2:0]]);
    end
  end

  // radial sum
  logic signed [13:0] dx5;
  logic signed [13:0] dy5;
  logic signed [48:0] product5;
  always_ff @(posedge gclk) begin
    dx5 <= dx4;
    dy5 <= dy4;
    product5 <= (49'($signed(product4[2])) <<< 18) + (49'($signed(product4[1])) <<< 9) + 49'($signed(product4[0]));
  end

  // normalisation and limit
  logic signed [48:0] shifted;
  logic               over;
  logic               under;
  logic [3:0] norm;
  always_ff @(posedge clk) begin
    norm <= cfg.norm;
  end

  assign shifted = product5 >>> {norm, 1'b0};
  assign over  = shifted > 49'sd1048576;
  assign under = shifted < -49'sd1048576;

  logic signed [13:0] dx6;
  logic signed [13:0] dy6;
  logic signed [21:0] term6;
  always_ff @(posedge gclk) begin
    dx6 <= dx5;
    dy6 <= dy5;
    term6 <= over ? 22'sd1048576 : under ? -22'sd1048576 : shifted[21:0];
  end

  // magnification
  logic signed [13:0] dx7;
  logic signed [13:0] dy7;
  logic [24:0]        magnification7;
  always_ff @(posedge gclk) begin
    dx7 <= dx6;
    dy7 <= dy6;
    magnification7 <= 25'($signed({1'b0, scale}) + 26'(term6));
  end

  // scaled offsets, magnification split in three parts
  // An offset is at most 8191 in size, so a product with the 9-bit low part fits in 23
  // bits and one with an 8-bit part in 22.
  logic signed [22:0] x_low8;
  logic signed [21:0] x_middle8;
  logic signed [21:0] x_high8;
  logic signed [22:0] y_low8;
  logic signed [21:0] y_middle8;
  logic signed [21:0] y_high8;
  always_ff @(posedge gclk) begin
    x_low8 <= 23'(dx7 * $signed({1'b0, magnification7[8:0]}));
    x_middle8 <= 22'(dx7 * $signed({1'b0, magnification7[16:9]}));
    x_high8 <= 22'(dx7 * $signed({1'b0, magnification7[24:17]}));
    y_low8 <= 23'(dy7 * $signed({1'b0, magnification7[8:0]}));
    y_middle8 <= 22'(dy7 * $signed({1'b0, magnification7[16:9]}));
    y_high8 <= 22'(dy7 * $signed({1'b0, magnification7[24:17]}));
  end

  // sums with shift and rounding
  logic signed [40:0] x_sum9;
  logic signed [40:0] y_sum9;
  always_ff @(posedge gclk) begin
    x_sum9 <= (41'(x_high8) <<< 17) + (41'(x_middle8) <<< 9) + 41'(x_low8) + (41'(shift_x) <<< 8) + 41'sd32768;
    y_sum9 <= (41'(y_high8) <<< 17) + (41'(y_middle8) <<< 9) + 41'(y_low8) + (41'(shift_y) <<< 8) + 41'sd32768;
  end

  // source position
  always_ff @(posedge gclk) begin
    out_xs <= $signed({3'b0, cfg.center_x, 8'b0}) + 24'(x_sum9 >>> 16);
    out_ys <= $signed({3'b0, cfg.center_y, 8'b0}) + 24'(y_sum9 >>> 16);
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];

endmodule
