// Band rule cases of the range check, included by tb_ctrl when BAND_RULE is defined

  localparam logic [31:0] K_STEP = 32'h0004_0000;
  localparam logic [31:0] K_HALF = 32'h0008_0000;

  int band_jobs = 0;
  int band_refusals = 0;

  // greatest a that a centre of up to 8191 can reach at N
  function automatic int top_a(input int norm);
    return norm == 14 ? 3 : 7;
  endfunction

  // least a that the band rule refuses at N for step b of |k|, 8 where none
  function automatic int least_refused_a(input int norm, input int b);
    for (int a = 0; a <= top_a(norm); a++)
      if (band_product_refused(a, b, norm)) return a;
    return 8;
  endfunction

  // smallest and greatest k of step b, either sign
  function automatic logic [31:0] step_low(input int b, input bit negative);
    return negative ? -(b * K_STEP) - 1 : b * K_STEP;
  endfunction

  function automatic logic [31:0] step_high(input int b, input bit negative);
    if (negative) return -((b + 1) * K_STEP);
    return b == 3 ? 32'h0010_0000 : (b + 1) * K_STEP - 1;
  endfunction

  function automatic longint root_floor(input longint value);
    longint root = longint'($sqrt(real'(value)));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  function automatic int least_norm(input int width, input int height, input int cx, input int cy);
    longint far_x = (cx > width - 1 - cx) ? cx : width - 1 - cx;
    longint far_y = (cy > height - 1 - cy) ? cy : height - 1 - cy;
    int norm = 0;
    while (far_x * far_x + far_y * far_y >= (longint'(1) << (2 * norm))) norm++;
    return norm;
  endfunction

  // Centre in a 4096 x 4096 frame whose fx^2 + fy^2 is the least at or above target (above = 1),
  // or the greatest below it. Both distances stay at 2048 or more, so the centre's coordinates are them.
  task automatic centre_near(input longint target, input bit above, output int cx, output int cy);
    longint best = -1;
    cx = -1;
    cy = -1;
    for (longint fx = 2048; fx < 8192; fx++) begin
      longint fy;
      longint total;
      longint rest = above ? target - fx * fx : target - 1 - fx * fx;
      if (above) begin
        fy = rest <= 0 ? 0 : root_floor(rest - 1) + 1;
        if (fy < 2048) fy = 2048;
      end else begin
        if (rest < 0) continue;
        fy = root_floor(rest);
      end
      if (fy < 2048 || fy > 8191) continue;
      total = fx * fx + fy * fy;
      if (best < 0 || (above ? total < best : total > best)) begin
        best = total;
        cx = int'(fx);
        cy = int'(fy);
      end
    end
    if (cx < 0) fail($sformatf("bench: no centre near %0d", target));
  endtask

  function automatic logic [31:0] random_s();
    return S_MIN + $urandom_range(0, 32'h0020_0000);
  endfunction

  function automatic logic [31:0] random_t();
    return T_MIN + $urandom_range(0, 32'h0100_0000);
  endfunction

  // one WARP job; where the intended decision is given (0 or 1), the bench's rule must give it too
  task automatic band_warp(input logic [31:0] s, input logic [31:0] k, input logic [31:0] tx, input logic [31:0] ty,
                           input int width, input int height, input int cx, input int cy, input int norm,
                           input int intended = -1);
    bit refused = range_refused(s, k, tx, ty, width, height, cx, cy, norm);
    if (intended >= 0 && refused != intended[0])
      fail($sformatf("bench: k=%08h %0dx%0d c=(%0d,%0d) N=%0d is meant to be %s", k, width, height, cx, cy, norm,
                     intended ? "refused" : "accepted"));
    band_jobs++;
    if (refused && !range_refused(s, k, tx, ty, width, height, cx, cy, norm, 1'b0)) band_refusals++;
    warp_case(s, k, tx, ty, width, height, cx, cy, norm);
  endtask

  // ALIGN whose fit returns model: the band rule judges the fitted model, not the MODEL registers
  task automatic band_align(input fba_model_t model, input fba_model_t configured, input int width, input int height,
                            input int cx, input int cy, input int norm, input bit intended);
    int  warps;
    bit  refused;
    refused = range_refused(model.s, model.k, model.tx, model.ty, width, height, cx, cy, norm);
    if (refused != intended) fail("bench: ALIGN case meant otherwise");
    stub_failed = 1'b0;
    stub_reason = 2'd0;
    stub_points = 8'd40;
    stub_model  = model;
    set_frame(width, height, cx, cy, norm);
    set_model(configured.s, configured.k, configured.tx, configured.ty);
    warps = warp_starts;
    write(R_CTRL, START | IRQ_EN | JOB_ALIGN);
    wait_done();
    check(R_STATUS, {16'd0, stub_points, 2'd0, refused, 5'd2});
    check(R_S, model.s);
    check(R_K, model.k);
    check(R_TX, model.tx);
    check(R_TY, model.ty);
    if ((warp_starts - warps) != (refused ? 0 : 1))
      fail($sformatf("ALIGN fit k=%08h %0dx%0d c=(%0d,%0d) N=%0d: %0d warps, refused %0d",
                     model.k, width, height, cx, cy, norm, warp_starts - warps, refused));
    if (!refused && warp_model_seen !== model) fail("ALIGN warped with another model than the fit");
    check(R_IRQ, 1);
    write(R_IRQ, 1);
    band_jobs++;
    if (refused) band_refusals++;
  endtask

  task automatic band_cases();
    int          on_x;
    int          on_y;
    int          off_x;
    int          off_y;
    int          least;
    int          random_start;
    logic [31:0] corner_k [4];
    int          sides [2];

    // bench rule against the interface's examples and the warp unit's table
    if (band_a(1999 * 1999 + 1500 * 1500, 12) != 2) fail("bench: a of the 4000 x 3000 example");
    if (band_a(2 * 4095 * 4095, 13) != 3) fail("bench: a of the W2 model");
    if (least_refused_a(12, 3) != 5 || least_refused_a(12, 2) != 6 || least_refused_a(12, 1) != 8 ||
        least_refused_a(13, 3) != 3 || least_refused_a(13, 2) != 3 || least_refused_a(13, 1) != 5 ||
        least_refused_a(14, 3) != 2 || least_refused_a(14, 2) != 2 || least_refused_a(14, 1) != 3 ||
        least_refused_a(12, 0) != 8 || least_refused_a(13, 0) != 8 || least_refused_a(14, 0) != 8)
      fail("bench: least refused a differs from the band rule's table");
    if (band_b(32'h0010_0000) != 3 || band_b(-32'sh0010_0000) != 3 || band_b(32'h0008_0000) != 2 ||
        band_b(-32'sh0008_0000) != 1 || band_b(-32'sh0000_0001) != 0 || band_b(32'h000B_FFFF) != 2)
      fail("bench: b of a step edge");

    corner_k = '{32'h0010_0000, -32'sh0010_0000, K_HALF, -K_HALF};

    // W2: refused, and the same model with k = 1/64 or at N = 14 accepted
    band_warp(32'h0110_0000, 32'h0010_0000, 32'h0080_0000, 32'h0, 4096, 4096, 4095, 4095, 13, 1);
    band_warp(32'h0110_0000, 32'h0004_0000, 32'h0080_0000, 32'h0, 4096, 4096, 4095, 4095, 13, 0);
    band_warp(32'h0110_0000, 32'h0010_0000, 32'h0080_0000, 32'h0, 4096, 4096, 4095, 4095, 14, 0);
    band_warp(UNIT, 32'h0010_0000, 32'h0, 32'h0, 4000, 3000, 2000, 1500, 12, 0);
    band_warp(UNIT, -32'sh0010_0000, 32'h0, 32'h0, 4000, 3000, 2000, 1500, 12, 0);

    // only N = 12 to 14 are looked at: the greatest sums at N = 11 and 15
    foreach (corner_k[i]) begin
      band_warp(UNIT, corner_k[i], 32'h0, 32'h0, 1448, 1448, 1447, 1447, 11, 0);
      band_warp(UNIT, corner_k[i], 32'h0, 32'h0, 4096, 4096, 8191, 8191, 15, 0);
    end

    // each edge of the rule: a one step either side at the least refused a, then b one step down
    for (int norm = 12; norm <= 14; norm++) begin
      for (int b = 0; b < 4; b++) begin
        least = least_refused_a(norm, b);
        if (least < 8) begin
          centre_near(longint'(least) << (2 * norm - 3), 1'b1, on_x, on_y);
          centre_near(longint'(least) << (2 * norm - 3), 1'b0, off_x, off_y);
        end else begin
          centre_near(longint'(top_a(norm)) << (2 * norm - 3), 1'b1, on_x, on_y);
        end
        for (int negative = 0; negative < 2; negative++) begin
          if (least < 8) begin
            band_warp(random_s(), step_low(b, negative), random_t(), random_t(), 4096, 4096, on_x, on_y, norm, 1);
            band_warp(random_s(), step_low(b, negative), random_t(), random_t(), 4096, 4096, off_x, off_y, norm, 0);
            band_warp(random_s(), step_high(b, negative), random_t(), random_t(), 4096, 4096, on_x, on_y, norm, 1);
            band_warp(random_s(), step_high(b, negative), random_t(), random_t(), 4096, 4096, off_x, off_y, norm, 0);
            band_warp(random_s(), step_high(b - 1, negative), random_t(), random_t(), 4096, 4096, on_x, on_y, norm,
                      least_refused_a(norm, b - 1) <= least);
          end else begin
            // b = 0 is never refused, even at the greatest a; the next step up is where one exists
            band_warp(random_s(), step_high(0, negative), random_t(), random_t(), 4096, 4096, on_x, on_y, norm, 0);
            band_warp(random_s(), step_low(1, negative), random_t(), random_t(), 4096, 4096, on_x, on_y, norm,
                      least_refused_a(norm, 1) <= top_a(norm));
          end
        end
      end
    end

    // corners, edge midpoints and the middle of the largest and the smallest frame
    sides = '{4096, 64};
    foreach (sides[side]) begin
      int w = sides[side];
      int xs [9] = '{0, w - 1, 0, w - 1, w / 2, w / 2, 0, w - 1, w / 2};
      int ys [9] = '{0, 0, w - 1, w - 1, 0, w - 1, w / 2, w / 2, w / 2};
      for (int place = 0; place < 9; place++) begin
        least = least_norm(w, w, xs[place], ys[place]);
        for (int norm = least; norm <= least + 1; norm++)
          foreach (corner_k[i])
            band_warp(UNIT, corner_k[i], 32'h0, 32'h0, w, w, xs[place], ys[place], norm, place == 8 ? 0 : -1);
      end
    end

    // ALIGN: the W2 model fitted over an accepted configuration, then k = 1/64 fitted over a refused one
    band_align({32'h0110_0000, 32'h0010_0000, 32'h0080_0000, 32'h0}, {UNIT, 32'h0, 32'h0, 32'h0},
               4096, 4096, 4095, 4095, 13, 1'b1);
    band_align({32'h0110_0000, 32'h0004_0000, 32'h0080_0000, 32'h0}, {UNIT, 32'h0010_0000, 32'h0, 32'h0},
               4096, 4096, 4095, 4095, 13, 1'b0);
    band_align({S_MIN, -32'sh0008_0001, T_MIN, T_MAX}, {UNIT, 32'h0, 32'h0, 32'h0},
               4096, 4096, 4095, 4095, 13, 1'b1);
    band_align({S_MIN, -32'sh0008_0000, T_MIN, T_MAX}, {UNIT, 32'h0, 32'h0, 32'h0},
               4096, 4096, 4095, 4095, 13, 1'b0);

    // random models, mostly at N = 12 to 14 in large frames with k near a step edge
    random_start = band_refusals;
    for (int trial = 0; trial < 240; trial++) begin
      int          width;
      int          height;
      int          cx;
      int          cy;
      int          norm;
      logic [31:0] k;
      logic [31:0] s;
      logic [31:0] tx;
      logic [31:0] ty;
      width  = 4 * ($urandom_range(0, 4) == 0 ? $urandom_range(16, 1024) : $urandom_range(750, 1024));
      height = 4 * ($urandom_range(0, 4) == 0 ? $urandom_range(16, 1024) : $urandom_range(750, 1024));
      if ($urandom_range(0, 1)) begin
        cx = width / 2 + $urandom_range(0, width / 4) - width / 8;
        cy = height / 2 + $urandom_range(0, height / 4) - height / 8;
      end else begin
        cx = $urandom_range(0, 8191);
        cy = $urandom_range(0, 8191);
      end
      norm = least_norm(width, height, cx, cy) + ($urandom_range(0, 3) == 0 ? 1 : 0);
      if ($urandom_range(0, 9) == 0) norm = $urandom_range(10, 15);
      case ($urandom_range(0, 9))
        0, 1, 2, 3: k = K_MIN + $urandom_range(0, 32'h0020_0000);
        4, 5, 6, 7: k = step_low($urandom_range(0, 3), $urandom_range(0, 1)) - $urandom_range(0, 1);
        8:          k = $urandom_range(0, 1) ? K_MAX + $urandom_range(0, 1) : K_MIN - $urandom_range(0, 1);
        default:    k = $urandom_range(0, 1) ? K_HALF : -K_HALF;
      endcase
      s  = $urandom_range(0, 19) == 0 ? S_MAX + 1 : random_s();
      tx = $urandom_range(0, 19) == 0 ? T_MIN - 1 : random_t();
      ty = random_t();
      band_warp(s, k, tx, ty, width, height, cx, cy, norm);
    end
    if (band_refusals == random_start) fail("no random case was refused by the band rule alone");
    $display("band rule: %0d WARP and ALIGN jobs, %0d refused by the band rule alone (%0d of them random)",
             band_jobs, band_refusals, band_refusals - random_start);
  endtask
