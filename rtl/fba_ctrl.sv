// Job sequencer of the core
//
// A job runs the pyramid, then matching with the fit, then the warp, as its type
// asks, and ends each phase only once both AXI masters are idle. Before any warp the
// model and the norm are checked against the supported range and the tile band's rule,
// and the job ends with a range error instead of warping if they fail. The figures are
// counted here and returned with the status in the result flops, which hold still from
// the end of a job until the next one starts, also through a core reset.
module fba_ctrl
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  logic         start,
  output logic         busy,
  output logic         result_valid,
  output fba_result_t  result,
  input  logic         result_done,
  input  logic         irq_clear,
  output logic         irq,
  output logic         pyr_start,
  output logic         pyr_sel_ref,
  input  logic         pyr_done,
  input  logic         pyr_quad,
  output logic         fifo_mode,
  output logic         match_start,
  input  logic         match_done,
  output logic         fit_start,
  input  logic         fit_done,
  input  fba_model_t   fit_model,
  input  logic         fit_failed,
  input  logic [1:0]   fit_reason,
  input  logic [7:0]   fit_points,
  output logic         warp_start,
  output fba_model_t   warp_model,
  input  logic         warp_done,
  input  logic         warp_quad,
  input  logic         wr_idle,
  input  logic         rd_idle,
  input  logic         rd_error,
  input  logic         wr_error
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_PYR,
    S_PYR_DRAIN,
    S_MATCH,
    S_CHECK,
    S_WARP,
    S_WARP_DRAIN
  } state_t;

  state_t      state;
  logic [1:0]  drain_count;
  logic [3:0]  step;
  logic        match_seen;
  logic        fit_seen;
  logic        fit_ok;
  logic        range_ok;
  logic        range_pass;
  logic        finish;
  logic        to_check;
  logic        to_warp;
  logic        to_match;

  // registered inputs
  logic        pyr_quad_q;
  logic        warp_quad_q;
  logic        idle_q;
  logic        error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pyr_quad_q  <= 1'b0;
      warp_quad_q <= 1'b0;
      idle_q      <= 1'b0;
      error_q     <= 1'b0;
    end else begin
      pyr_quad_q  <= pyr_quad;
      warp_quad_q <= warp_quad;
      idle_q      <= wr_idle & rd_idle;
      error_q     <= rd_error | wr_error;
    end
  end

  // phase ends
  // The masters' idle is looked at from the third cycle after the phase's done, so that
  // the last beats have reached the write buffers and a read requested up to that done
  // has been counted by the read master.
  logic drained;
  logic fit_solved;

  assign drained    = (drain_count == 2'd3) & idle_q;
  assign fit_solved = match_seen & fit_seen;
  assign range_ok   = step == 4'd14;

  always_comb begin
    finish   = 1'b0;
    to_check = 1'b0;
    to_match = 1'b0;
    case (state)
      S_PYR_DRAIN: begin
        finish   = drained & (cfg.job == JOB_REF);
        to_match = drained & (cfg.job != JOB_REF);
      end
      S_MATCH: begin
        finish   = fit_solved & drained & ((cfg.job == JOB_ANALYZE) | ~fit_ok);
        to_check = fit_solved & drained & (cfg.job == JOB_ALIGN) & fit_ok;
      end
      S_CHECK: begin
        finish = range_ok & ~range_pass;
      end
      S_WARP_DRAIN: begin
        finish = drained;
      end
      default: begin
      end
    endcase
  end

  assign to_warp = (state == S_CHECK) & range_ok & range_pass;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      busy         <= 1'b0;
      result_valid <= 1'b0;
      pyr_start    <= 1'b0;
      pyr_sel_ref  <= 1'b0;
      fifo_mode    <= 1'b1;
      match_start  <= 1'b0;
      fit_start    <= 1'b0;
      warp_start   <= 1'b0;
      drain_count  <= 2'd0;
      match_seen   <= 1'b0;
      fit_seen     <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      pyr_start    <= 1'b0;
      match_start  <= 1'b0;
      fit_start    <= 1'b0;
      warp_start   <= 1'b0;

      if (drain_count != 2'd3) begin
        drain_count <= drain_count + 2'd1;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            busy        <= 1'b1;
            pyr_sel_ref <= cfg.job == JOB_REF;
            if (cfg.job == JOB_WARP) begin
              state <= S_CHECK;
            end else begin
              state     <= S_PYR;
              pyr_start <= 1'b1;
              fifo_mode <= 1'b1;
            end
          end
        end

        S_PYR: begin
          drain_count <= 2'd0;
          if (pyr_done) begin
            state <= S_PYR_DRAIN;
          end
        end

        S_PYR_DRAIN: begin
          if (to_match) begin
            state       <= S_MATCH;
            match_start <= 1'b1;
            fit_start   <= 1'b1;
            fifo_mode   <= 1'b0;
            match_seen  <= 1'b0;
            fit_seen    <= 1'b0;
          end
        end

        S_MATCH: begin
          if (!fit_solved) begin
            drain_count <= 2'd0;
          end
          if (match_done) begin
            match_seen <= 1'b1;
            fifo_mode  <= 1'b1;
          end
          if (fit_done) begin
            fit_seen <= 1'b1;
          end
          if (to_check) begin
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (to_warp) begin
            state      <= S_WARP;
            warp_start <= 1'b1;
          end
        end

        S_WARP: begin
          drain_count <= 2'd0;
          if (warp_done) begin
            state <= S_WARP_DRAIN;
          end
        end

        default: begin
        end
      endcase

      if (finish) begin
        state        <= S_IDLE;
        busy         <= 1'b0;
        result_valid <= 1'b1;
      end
    end
  end

  // interrupt
  // It rises once the register file holds the result, so that software taking it
  // always reads DONE. The rise wins over a clear in the same cycle, which was meant
  // for an earlier interrupt.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else if (result_done && cfg.irq_enable) begin
      irq <= 1'b1;
    end else if (irq_clear || start) begin
      irq <= 1'b0;
    end
  end

  // model
  // The model starts as the configured one and is replaced by a successful fit. The
  // warp and the result both take it from here.
  // Its gate has no reset, so that a core reset can't reload the model while the register
  // file still has to take it. model_q has no reset branch and needs no clock then.
  logic       model_gclk;
  logic       model_load;
  logic       fit_take;
  fba_model_t model_q;

  assign fit_take   = (state == S_MATCH) & fit_done & ~fit_failed;
  assign model_load = (state == S_IDLE) & start | fit_take;

  fba_cg u_model_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (model_load),
    .test_en (scan_en),
    .gclk    (model_gclk)
  );

  always_ff @(posedge model_gclk) begin
    if (fit_take) begin
      model_q <= fit_model;
    end else begin
      model_q <= {cfg.model_s, cfg.model_k, cfg.model_tx, cfg.model_ty};
    end
  end

  assign warp_model   = model_q;
  assign result.model = model_q;

  // range check
  // Step 0 forms the farthest distances from the center and checks the parameters.
  // Steps 1 to 13 add both squares by shift and add, most significant bit first, and
  // step 14 compares the sum with 4^N.
  logic        check_gclk;
  logic        check_run;
  logic [13:0] right_x;
  logic [13:0] below_y;
  logic [12:0] far_x;
  logic [12:0] far_y;
  logic [12:0] far_x_q;
  logic [12:0] far_y_q;
  logic [12:0] digits_x;
  logic [12:0] digits_y;
  logic        near_x;
  logic        near_y;
  logic [26:0] norm_sum;
  logic        params_ok;
  logic        params_in_range;
  logic [26:0] high_mask;
  logic        norm_ok;

  assign check_run = state == S_CHECK;

  fba_cg u_check_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (check_run),
    .test_en (scan_en),
    .gclk    (check_gclk)
  );

  // The center is the farther side when 2c + 1 >= W, which needs no difference first
  assign right_x = 14'(cfg.width) + 14'(~cfg.center_x);
  assign below_y = 14'(cfg.height) + 14'(~cfg.center_y);
  assign near_x  = {cfg.center_x, 1'b1} >= {1'b0, cfg.width};
  assign near_y  = {cfg.center_y, 1'b1} >= {1'b0, cfg.height};
  assign far_x   = near_x ? cfg.center_x : right_x[12:0];
  assign far_y   = near_y ? cfg.center_y : below_y[12:0];

  assign params_in_range = ($signed(model_q.s) >= S_MIN) && ($signed(model_q.s) <= S_MAX) &&
                           ($signed(model_q.k) >= K_MIN) && ($signed(model_q.k) <= K_MAX) &&
                           ($signed(model_q.tx) >= T_MIN) && ($signed(model_q.tx) <= T_MAX) &&
                           ($signed(model_q.ty) >= T_MIN) && ($signed(model_q.ty) <= T_MAX);

  always_ff @(posedge check_gclk) begin
    if (!rst_n || range_ok) begin
      step <= 4'd0;
    end else begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge check_gclk) begin
    if (step == 4'd0) begin
      far_x_q   <= far_x;
      far_y_q   <= far_y;
      digits_x  <= far_x;
      digits_y  <= far_y;
      norm_sum  <= '0;
      params_ok <= params_in_range;
    end else begin
      digits_x <= {digits_x[11:0], 1'b0};
      digits_y <= {digits_y[11:0], 1'b0};
      norm_sum <= {norm_sum[25:0], 1'b0} + (digits_x[12] ? {14'd0, far_x_q} : 27'd0) +
                                           (digits_y[12] ? {14'd0, far_y_q} : 27'd0);
    end
  end

  // bits at and above 2N must all be zero
  always_comb begin
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      high_mask[bit_index] = bit_index >= 2 * int'(cfg.norm);
    end
  end

  assign norm_ok    = (norm_sum & high_mask) == 27'd0;

  // band rule
  // For N of 12 to 14, a = the three bits of norm_sum below bit 2N and b = the two bits of |k|
  // below 1/16 bound the columns that a strip needs. The model is refused where (b + 1)^2 (a + 1)^3
  // reaches 2110, 528 or 132. A negative k is read inverted, which only rounds |k| up.
  logic [1:0] k_step;
  logic [2:0] sum_n12;
  logic [2:0] sum_n13;
  logic [1:0] sum_n14;
  logic       band_n12;
  logic       band_n13;
  logic       band_n14;
  logic       band_refuse;

  assign k_step   = model_q.k[31] ? ~model_q.k[19:18] : (model_q.k[20] ? 2'd3 : model_q.k[19:18]);
  assign sum_n12  = norm_sum[23:21];
  assign sum_n13  = norm_sum[25:23];
  assign sum_n14  = norm_sum[26:25];

  assign band_n12 = (k_step == 2'd3 && sum_n12 >= 3'd5) || (k_step == 2'd2 && sum_n12 >= 3'd6);
  assign band_n13 = (k_step >= 2'd2 && sum_n13 >= 3'd3) || (k_step == 2'd1 && sum_n13 >= 3'd5);
  assign band_n14 = (k_step >= 2'd2 && sum_n14 >= 2'd2) || (k_step == 2'd1 && sum_n14 == 2'd3);

  assign band_refuse = (cfg.norm == 4'd12 && band_n12) || (cfg.norm == 4'd13 && band_n13) ||
                       (cfg.norm == 4'd14 && band_n14);

  assign range_pass = params_ok & norm_ok & ~band_refuse;

  // figures and status
  // The upper half of a counter steps on a wrap of the lower half, so no carry chain spans all 32 bits. The
  // pixel counters step by whole quads and hold bits 31:2 alone.
  function automatic logic [31:0] count_up(input logic [31:0] value);
    logic wrap;
    wrap = &value[15:0];
    count_up = {value[31:16] + 16'(wrap), value[15:0] + 16'd1};
  endfunction

  function automatic logic [31:2] count_quad(input logic [31:2] value, input logic quad);
    logic wrap;
    wrap = (&value[15:2]) & quad;
    count_quad = {value[31:16] + 16'(wrap), value[15:2] + 14'(quad)};
  endfunction

  logic        count_gclk;
  logic        count_run;
  logic        span_on;
  logic [31:0] span;
  logic [31:0] span_next;
  logic        pyr_active;
  logic        warp_active;
  logic        job_start;
  logic        fit_failed_q;
  logic [1:0]  fit_reason_q;
  logic        range_error_q;
  logic        axi_error_q;
  logic [7:0]  valid_points_q;
  logic [31:2] pyr_pixels_q;
  logic [31:0] pyr_cycles_q;
  logic [31:0] match_cycles_q;
  logic [31:0] fit_cycles_q;
  logic [31:2] warp_pixels_q;
  logic [31:0] warp_cycles_q;

  assign job_start   = (state == S_IDLE) & start;
  assign count_run   = busy | job_start;
  assign pyr_active  = pyr_quad_q;
  assign warp_active = warp_quad_q;
  assign span_next   = count_up(span);

  // No reset on this gate either, so the result holds through a core reset
  fba_cg u_count_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .en      (count_run),
    .test_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (job_start) begin
      span_on        <= 1'b0;
      span           <= '0;
      pyr_pixels_q   <= '0;
      pyr_cycles_q   <= '0;
      warp_pixels_q  <= '0;
      warp_cycles_q  <= '0;
      match_cycles_q <= '0;
      fit_cycles_q   <= '0;
      fit_failed_q   <= 1'b0;
      fit_reason_q   <= 2'd0;
      valid_points_q <= 8'd0;
      range_error_q  <= 1'b0;
      axi_error_q    <= 1'b0;
    end else begin
      // pass figures, first to last active cycle of each pass
      if (warp_start) begin
        span_on <= 1'b0;
        span    <= '0;
      end else if (span_on || pyr_active || warp_active) begin
        span_on <= 1'b1;
        span    <= span_next;
      end
      pyr_pixels_q  <= count_quad(pyr_pixels_q, pyr_quad_q);
      warp_pixels_q <= count_quad(warp_pixels_q, warp_quad_q);
      if (pyr_active) begin
        pyr_cycles_q <= span_next;
      end
      if (warp_active) begin
        warp_cycles_q <= span_next;
      end

      // matching from its start to its done, the fit from there to its own done
      if (state == S_MATCH && !match_start && !match_seen) begin
        match_cycles_q <= count_up(match_cycles_q);
      end
      if (state == S_MATCH && match_seen && !fit_seen) begin
        fit_cycles_q <= count_up(fit_cycles_q);
      end
      if (state == S_MATCH && fit_done) begin
        fit_failed_q   <= fit_failed;
        fit_reason_q   <= fit_reason;
        valid_points_q <= fit_points;
      end

      if (range_ok && state == S_CHECK) begin
        range_error_q <= ~range_pass;
      end
      if (error_q) begin
        axi_error_q <= 1'b1;
      end
    end
  end

  assign fit_ok = ~fit_failed_q;

  assign result.fit_failed   = fit_failed_q;
  assign result.fit_reason   = fit_reason_q;
  assign result.range_error  = range_error_q;
  assign result.axi_error    = axi_error_q;
  assign result.valid_points = valid_points_q;
  assign result.pyr_pixels   = pyr_pixels_q;
  assign result.pyr_cycles   = pyr_cycles_q;
  assign result.match_cycles = match_cycles_q;
  assign result.fit_cycles   = fit_cycles_q;
  assign result.warp_pixels  = warp_pixels_q;
  assign result.warp_cycles  = warp_cycles_q;

endmodule
