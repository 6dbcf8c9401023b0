// AHB-Lite register slave
//
// Every read and every CTRL write takes one wait state, so that read data and the
// START decision both come from flops. A START write then stays in wait states until
// the core acknowledges it (OKAY) or refuses it, or until the core is seen in reset
// (two-cycle ERROR). Results from the core are captured when the crossing unit
// qualifies them with result_valid.
module fba_regs
  import fba_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         core_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output fba_cfg_t     cfg,
  output logic         start_req,
  input  logic         start_ack,
  input  logic         start_err,
  input  logic         busy,
  input  logic         result_valid,
  input  fba_result_t  result,
  input  logic         irq_pending,
  output logic         irq_clear
);

  localparam logic [31:0] ID_VALUE = 32'h4642_4101;

  // word offsets
  localparam logic [9:0] A_ID          = 10'd0;
  localparam logic [9:0] A_CTRL        = 10'd1;
  localparam logic [9:0] A_STATUS      = 10'd2;
  localparam logic [9:0] A_IRQ         = 10'd3;
  localparam logic [9:0] A_MODEL_S     = 10'd23;
  localparam logic [9:0] A_MODEL_TY    = 10'd26;
  localparam logic [9:0] A_PYR_PIXELS  = 10'd28;
  localparam logic [9:0] A_PYR_CYCLES  = 10'd29;
  localparam logic [9:0] A_MATCH       = 10'd30;
  localparam logic [9:0] A_FIT         = 10'd31;
  localparam logic [9:0] A_WARP_PIXELS = 10'd32;
  localparam logic [9:0] A_WARP_CYCLES = 10'd33;

  localparam int FIRST = 4;
  localparam int LAST  = 26;

  // transfer phases
  typedef enum logic [2:0] {
    PH_IDLE,
    PH_READ,
    PH_CTRL,
    PH_START,
    PH_ERROR,
    PH_ERROR_END
  } phase_t;

  phase_t      phase;
  logic        take;
  logic [3:0]  strobe;
  logic        write_pending;
  logic [9:0]  data_index;
  logic [3:0]  data_strobe;
  logic [31:0] byte_mask;
  logic        start_bit;
  logic        start_done;
  logic        crossing_rst_n;

  // address phase
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;

  always_comb begin
    case (ahb_hsize)
      3'd0:    strobe = 4'b0001 << ahb_haddr[1:0];
      3'd1:    strobe = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      data_index  <= ahb_haddr[11:2];
      data_strobe <= strobe;
    end
  end

  assign byte_mask = {{8{data_strobe[3]}}, {8{data_strobe[2]}}, {8{data_strobe[1]}}, {8{data_strobe[0]}}};
  assign start_bit = data_strobe[3] & ahb_hwdata[31];

  // START completes once the core has taken it and reports busy
  assign start_done = (phase == PH_START) & core_rst_n & start_req & ~start_err & start_ack & busy;

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase         <= PH_IDLE;
      write_pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      case (phase)
        PH_IDLE, PH_ERROR_END: begin
          ahb_hresp <= 1'b0;
          phase     <= PH_IDLE;
          if (take) begin
            if (!ahb_hwrite) begin
              phase         <= PH_READ;
              ahb_hreadyout <= 1'b0;
            end else if (ahb_haddr[11:2] == A_CTRL) begin
              phase         <= PH_CTRL;
              ahb_hreadyout <= 1'b0;
            end else begin
              write_pending <= 1'b1;
            end
          end
        end

        PH_READ: begin
          phase         <= PH_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        PH_CTRL: begin
          if (!start_bit) begin
            phase         <= PH_IDLE;
            ahb_hreadyout <= 1'b1;
          end else if (!core_rst_n) begin
            phase     <= PH_ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            phase <= PH_START;
          end
        end

        PH_START: begin
          if (!core_rst_n || (start_req && start_err)) begin
            phase     <= PH_ERROR;
            ahb_hresp <= 1'b1;
          end else if (start_done) begin
            phase         <= PH_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        PH_ERROR: begin
          phase         <= PH_ERROR_END;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          phase         <= PH_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

  // START request
  // The request rises one cycle after the CTRL write, so the configuration is stable
  // for a whole hclk cycle before the core can see it. It is raised only after the
  // previous handshake has returned to idle.
  assign crossing_rst_n = hresetn & core_rst_n;

  always_ff @(posedge hclk) begin
    if (!crossing_rst_n) begin
      start_req <= 1'b0;
    end else if (phase != PH_START || start_err || start_done) begin
      start_req <= 1'b0;
    end else if (!start_ack) begin
      start_req <= 1'b1;
    end
  end

  // interrupt clear toggle
  always_ff @(posedge hclk) begin
    if (!crossing_rst_n) begin
      irq_clear <= 1'b0;
    end else if (write_pending && data_index == A_IRQ && data_strobe[0] && ahb_hwdata[0]) begin
      irq_clear <= ~irq_clear;
    end
  end

  // configuration words
  // Only the bits that a field names are stored, and the others read 0.
  logic        fit_failed;
  logic [7:0]  valid_points;
  logic        ctrl_write;
  logic [1:0]  job;
  logic        irq_enable;
  logic [12:0] width;
  logic [12:0] height;
  // Bases and strides are held as 32-byte beat numbers (address bits 31:5 and 15:5), counted from bit 0.
  // Synthesis and the sign-off rtl check number the bits of an array of [31:5] words differently, and the
  // check could not pair them.
  logic [26:0] base [5:13];
  logic [10:0] stride [14:16];
  logic [9:0]  grid_origin_x;
  logic [9:0]  grid_origin_y;
  logic [7:0]  grid_step_x;
  logic [7:0]  grid_step_y;
  logic [4:0]  grid_count_x;
  logic [3:0]  grid_count_y;
  logic [17:0] sad_threshold;
  logic [15:0] texture_min;
  logic [7:0]  min_points;
  logic [3:0]  det_shift;
  logic [3:0]  norm;
  logic [12:0] center_x;
  logic [12:0] center_y;
  logic [31:0] model [23:26];
  logic [31:0] word [FIRST:LAST];
  logic [31:0] written [FIRST:LAST];
  logic        model_take;
  logic        result_taken;
  logic        word_write;
  logic        word_gclk;
  logic        word_clock_en;

  assign ctrl_write = phase == PH_CTRL;
  assign word_write = write_pending & (data_index >= 10'(FIRST)) & (data_index <= 10'(LAST));

  // The model is written one cycle after the status, from the captured status, so that
  // no crossing data reaches a select or a gate. The core holds the model for several
  // more cycles. A successful fit is the only result with FIT_FAILED = 0 and
  // VALID_POINTS > 0.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      result_taken <= 1'b0;
    end else begin
      result_taken <= result_valid;
    end
  end

  assign model_take    = result_taken & ~fit_failed & (valid_points != 8'd0);
  assign word_clock_en = word_write | model_take | ctrl_write;

  fba_cg u_word_gate (
    .clk     (hclk),
    .rst_n   (hresetn),
    .en      (word_clock_en),
    .test_en (scan_en),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (!hresetn) begin
      job        <= JOB_REF;
      irq_enable <= 1'b0;
    end else if (ctrl_write) begin
      if (data_strobe[0]) begin
        job <= ahb_hwdata[1:0];
      end
      if (data_strobe[1]) begin
        irq_enable <= ahb_hwdata[8];
      end
    end
  end

  // words as they read
  always_comb begin
    word[4] = {3'd0, height, 3'd0, width};
    for (int index = 5; index <= 13; index++) begin
      word[index] = {base[index], 5'd0};
    end
    for (int index = 14; index <= 16; index++) begin
      word[index] = {16'd0, stride[index], 5'd0};
    end
    word[17] = {6'd0, grid_origin_y, 6'd0, grid_origin_x};
    word[18] = {4'd0, grid_count_y, 3'd0, grid_count_x, grid_step_y, grid_step_x};
    word[19] = {14'd0, sad_threshold};
    word[20] = {16'd0, texture_min};
    word[21] = {12'd0, norm, 4'd0, det_shift, min_points};
    word[22] = {3'd0, center_y, 3'd0, center_x};
    for (int index = int'(A_MODEL_S); index <= LAST; index++) begin
      word[index] = model[index];
    end
  end

  // words after a write of the strobed byte lanes
  always_comb begin
    for (int index = FIRST; index <= LAST; index++) begin
      written[index] = (word[index] & ~byte_mask) | (ahb_hwdata & byte_mask);
    end
  end

  always_ff @(posedge word_gclk) begin
    if (!hresetn) begin
      width         <= '0;
      height        <= '0;
      grid_origin_x <= '0;
      grid_origin_y <= '0;
      grid_step_x   <= '0;
      grid_step_y   <= '0;
      grid_count_x  <= '0;
      grid_count_y  <= '0;
      sad_threshold <= '0;
      texture_min   <= '0;
      min_points    <= '0;
      det_shift     <= '0;
      norm          <= '0;
      center_x      <= '0;
      center_y      <= '0;
    end else if (word_write) begin
      case (data_index)
        10'd4: begin
          width  <= written[4][12:0];
          height <= written[4][28:16];
        end
        10'd17: begin
          grid_origin_x <= written[17][9:0];
          grid_origin_y <= written[17][25:16];
        end
        10'd18: begin
          grid_step_x  <= written[18][7:0];
          grid_step_y  <= written[18][15:8];
          grid_count_x <= written[18][20:16];
          grid_count_y <= written[18][27:24];
        end
        10'd19: begin
          sad_threshold <= written[19][17:0];
        end
        10'd20: begin
          texture_min <= written[20][15:0];
        end
        10'd21: begin
          min_points <= written[21][7:0];
          det_shift  <= written[21][11:8];
          norm       <= written[21][19:16];
        end
        10'd22: begin
          center_x <= written[22][12:0];
          center_y <= written[22][28:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge word_gclk) begin
    for (int index = 5; index <= 13; index++) begin
      if (!hresetn) begin
        base[index] <= '0;
      end else if (word_write && data_index == 10'(index)) begin
        base[index] <= written[index][31:5];
      end
    end
  end

  always_ff @(posedge word_gclk) begin
    for (int index = 14; index <= 16; index++) begin
      if (!hresetn) begin
        stride[index] <= '0;
      end else if (word_write && data_index == 10'(index)) begin
        stride[index] <= written[index][15:5];
      end
    end
  end

  // A result's model wins over a bus write to MODEL_* in the same cycle
  always_ff @(posedge word_gclk) begin
    for (int index = int'(A_MODEL_S); index <= LAST; index++) begin
      if (!hresetn) begin
        model[index] <= '0;
      end else if (model_take) begin
        model[index] <= result.model[32 * (int'(A_MODEL_TY) - index) +: 32];
      end else if (word_write && data_index == 10'(index)) begin
        model[index] <= written[index];
      end
    end
  end

  // configuration bus to the crossing
  always_comb begin
    cfg               = '0;
    cfg.job           = job;
    cfg.irq_enable    = irq_enable;
    cfg.width         = width;
    cfg.height        = height;
    cfg.ref_y_base    = word[5];
    cfg.ref_l1_base   = word[6];
    cfg.ref_l2_base   = word[7];
    cfg.cap_y_base    = word[8];
    cfg.cap_c_base    = word[9];
    cfg.cap_l1_base   = word[10];
    cfg.cap_l2_base   = word[11];
    cfg.out_y_base    = word[12];
    cfg.out_c_base    = word[13];
    cfg.stride_y      = word[14][15:0];
    cfg.stride_l1     = word[15][15:0];
    cfg.stride_l2     = word[16][15:0];
    cfg.grid_origin_x = grid_origin_x;
    cfg.grid_origin_y = grid_origin_y;
    cfg.grid_step_x   = grid_step_x;
    cfg.grid_step_y   = grid_step_y;
    cfg.grid_count_x  = grid_count_x;
    cfg.grid_count_y  = grid_count_y;
    cfg.sad_threshold = sad_threshold;
    cfg.texture_min   = texture_min;
    cfg.min_points    = min_points;
    cfg.det_shift     = det_shift;
    cfg.norm          = norm;
    cfg.center_x      = center_x;
    cfg.center_y      = center_y;
    cfg.model_s       = model[23];
    cfg.model_k       = model[24];
    cfg.model_tx      = model[25];
    cfg.model_ty      = model[26];
  end

  // job status
  logic done;

  // START clears DONE when it completes, and wins over a result captured in the same
  // cycle, which can only belong to the previous job
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done <= 1'b0;
    end else if (start_done) begin
      done <= 1'b0;
    end else if (result_valid) begin
      done <= 1'b1;
    end
  end

  // last job's result
  logic        result_gclk;
  logic [1:0]  fit_reason;
  logic        range_error;
  logic        axi_error;
  logic [31:2] pyr_pixels;
  logic [31:0] pyr_cycles;
  logic [31:0] match_cycles;
  logic [31:0] fit_cycles;
  logic [31:2] warp_pixels;
  logic [31:0] warp_cycles;

  fba_cg u_result_gate (
    .clk     (hclk),
    .rst_n   (hresetn),
    .en      (result_valid),
    .test_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    if (!hresetn) begin
      fit_failed   <= 1'b0;
      fit_reason   <= 2'd0;
      range_error  <= 1'b0;
      axi_error    <= 1'b0;
      valid_points <= 8'd0;
      pyr_pixels   <= '0;
      pyr_cycles   <= '0;
      match_cycles <= '0;
      fit_cycles   <= '0;
      warp_pixels  <= '0;
      warp_cycles  <= '0;
    end else begin
      fit_failed   <= result.fit_failed;
      fit_reason   <= result.fit_reason;
      range_error  <= result.range_error;
      axi_error    <= result.axi_error;
      valid_points <= result.valid_points;
      pyr_pixels   <= result.pyr_pixels;
      pyr_cycles   <= result.pyr_cycles;
      match_cycles <= result.match_cycles;
      fit_cycles   <= result.fit_cycles;
      warp_pixels  <= result.warp_pixels;
      warp_cycles  <= result.warp_cycles;
    end
  end

  // read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (data_index >= 10'(FIRST) && data_index <= 10'(LAST)) begin
      for (int index = FIRST; index <= LAST; index++) begin
        if (data_index == 10'(index)) begin
          read_word = word[index];
        end
      end
    end else begin
      case (data_index)
        A_ID:          read_word = ID_VALUE;
        A_CTRL:        read_word = {23'd0, irq_enable, 6'd0, job};
        A_STATUS:      read_word = {16'd0, valid_points, ~core_rst_n, axi_error, range_error,
                                    fit_reason, fit_failed, done, busy & ~done};
        A_IRQ:         read_word = {31'd0, irq_pending};
        A_PYR_PIXELS:  read_word = {pyr_pixels, 2'd0};
        A_PYR_CYCLES:  read_word = pyr_cycles;
        A_MATCH:       read_word = match_cycles;
        A_FIT:         read_word = fit_cycles;
        A_WARP_PIXELS: read_word = {warp_pixels, 2'd0};
        A_WARP_CYCLES: read_word = warp_cycles;
        default:       read_word = '0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (phase == PH_READ) begin
      ahb_hrdata <= read_word;
    end
  end

endmodule
