// Clock-domain crossings between the register file (hclk) and the core (clk)
//
// START is a four-phase request with an acknowledge or a refusal. The core copies the
// configuration bus, which the stalled START write holds still, into its shadow
// registers and starts the job four cycles later unless the fabric reset has been seen
// meanwhile. Results return by a second four-phase handshake, acknowledged once the
// register file has taken the whole result, and its end raises the interrupt. IRQ
// clears cross as a toggle. Each handshake is idle while either domain is in reset.
module fba_cdc
  import fba_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_rst_n_hclk,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_rst_n_clk,
  input  logic         scan_en,
  output logic         core_rst_n_sync,
  input  fba_cfg_t     cfg_hclk,
  input  logic         start_req_hclk,
  output logic         start_ack_hclk,
  output logic         start_err_hclk,
  output logic         busy_hclk,
  output logic         result_valid_hclk,
  output fba_result_t  result_hclk,
  output logic         irq_hclk,
  input  logic         irq_clear_hclk,
  output fba_cfg_t     cfg,
  output logic         start,
  input  logic         busy,
  input  logic         result_valid,
  input  fba_result_t  result,
  output logic         result_done,
  input  logic         irq,
  output logic         irq_clear
);

  // reset state of the other domain
  logic fabric_rst_n_sync;
  logic hclk_side_rst_n;
  logic clk_side_rst_n;

  fba_sync #(.RESET_VALUE(1'b1)) u_core_rst_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n_hclk),
    .q     (core_rst_n_sync)
  );

  fba_sync #(.RESET_VALUE(1'b1)) u_fabric_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_rst_n_clk),
    .q     (fabric_rst_n_sync)
  );

  // Synchronizers are reset by their own domain alone, the logic around them by either
  assign hclk_side_rst_n = hresetn & core_rst_n_sync;
  assign clk_side_rst_n  = rst_n & fabric_rst_n_sync;

  // core to fabric
  logic start_ack_clk;
  logic start_err_clk;
  logic busy_clk;
  logic result_req_clk;
  logic result_req_hclk;
  logic result_seen_hclk;
  logic result_ack_hclk;

  fba_sync u_start_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (start_ack_clk),
    .q     (start_ack_hclk)
  );

  fba_sync u_start_err_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (start_err_clk),
    .q     (start_err_hclk)
  );

  fba_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (busy_clk),
    .q     (busy_hclk)
  );

  fba_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq),
    .q     (irq_hclk)
  );

  fba_sync u_result_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (result_req_clk),
    .q     (result_req_hclk)
  );

  // result capture
  // The result flops of the core hold still from before the request until the
  // acknowledge has come back. The register file takes the status in the cycle that
  // result_valid_hclk marks and the model one cycle later, so the acknowledge rises only
  // with the model, which keeps the core from starting a job before then at any ratio of
  // the clocks.
  always_ff @(posedge hclk) begin
    if (!hclk_side_rst_n) begin
      result_seen_hclk <= 1'b0;
      result_ack_hclk  <= 1'b0;
    end else begin
      result_seen_hclk <= result_req_hclk;
      result_ack_hclk  <= result_seen_hclk;
    end
  end

  assign result_valid_hclk = result_req_hclk & ~result_seen_hclk & core_rst_n_sync;
  assign result_hclk       = result;

  // fabric to core
  logic start_req_clk;
  logic result_ack_clk;
  logic clear_toggle;
  logic clear_seen;

  fba_sync u_start_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req_hclk),
    .q     (start_req_clk)
  );

  fba_sync u_result_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (result_ack_hclk),
    .q     (result_ack_clk)
  );

  fba_sync u_irq_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_clear_hclk),
    .q     (clear_toggle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  // The fabric reset clears the interrupt too
  assign irq_clear = (clear_toggle ^ clear_seen) | ~fabric_rst_n_sync;

  // result return
  // A result waits in result_pending through a fabric reset and is sent once the
  // fabric side is back, so a job that ends during that reset is still recorded.
  logic result_pending;

  assign result_done = result_req_clk & result_ack_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (result_valid) begin
      result_pending <= 1'b1;
    end else if (result_done) begin
      result_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_side_rst_n) begin
      result_req_clk <= 1'b0;
    end else if (result_ack_clk) begin
      result_req_clk <= 1'b0;
    end else if (result_pending) begin
      result_req_clk <= 1'b1;
    end
  end

  // start handshake
  typedef enum logic [1:0] {
    ST_IDLE,
    ST_CHECK,
    ST_HOLD
  } start_state_t;

  start_state_t start_state;
  logic [1:0]   check_count;
  logic         take_request;
  logic         cfg_load;

  // A request waits while the previous result is still on its way, because starting
  // a job clears the result flops
  assign take_request = (start_state == ST_IDLE) & start_req_clk & ~result_pending & ~result_valid;
  assign cfg_load     = take_request & ~busy;

  always_ff @(posedge clk) begin
    if (!clk_side_rst_n) begin
      start_state   <= ST_IDLE;
      check_count   <= 2'd0;
      start         <= 1'b0;
      start_ack_clk <= 1'b0;
      start_err_clk <= 1'b0;
    end else begin
      start <= 1'b0;
      case (start_state)
        ST_IDLE: begin
          check_count <= 2'd0;
          if (take_request) begin
            if (busy) begin
              start_err_clk <= 1'b1;
              start_state   <= ST_HOLD;
            end else begin
              start_state <= ST_CHECK;
            end
          end
        end

        // A fabric reset that hit the copy is seen here within three cycles and
        // resets this state machine before the start
        ST_CHECK: begin
          check_count <= check_count + 2'd1;
          if (!start_req_clk) begin
            start_state <= ST_IDLE;
          end else if (check_count == 2'd3) begin
            start         <= 1'b1;
            start_ack_clk <= 1'b1;
            start_state   <= ST_HOLD;
          end
        end

        default: begin
          if (!start_req_clk) begin
            start_ack_clk <= 1'b0;
            start_err_clk <= 1'b0;
            start_state   <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // busy as the fabric sees it, from the request until the result is delivered
  always_ff @(posedge clk) begin
    if (!clk_side_rst_n) begin
      busy_clk <= 1'b0;
    end else begin
      busy_clk <= busy | start | result_valid | result_pending | (start_state == ST_CHECK) |
                  ((start_state == ST_IDLE) & start_req_clk);
    end
  end

  // shadow configuration
  // The low address and stride bits are zero by definition, so the shadow leaves them out.
  typedef struct packed {
    logic [1:0]   job;
    logic         irq_enable;
    logic [12:0]  width;
    logic [12:0]  height;
    logic [31:5]  ref_y_base;
    logic [31:5]  ref_l1_base;
    logic [31:5]  ref_l2_base;
    logic [31:5]  cap_y_base;
    logic [31:5]  cap_c_base;
    logic [31:5]  cap_l1_base;
    logic [31:5]  cap_l2_base;
    logic [31:5]  out_y_base;
    logic [31:5]  out_c_base;
    logic [15:5]  stride_y;
    logic [15:5]  stride_l1;
    logic [15:5]  stride_l2;
    logic [9:0]   grid_origin_x;
    logic [9:0]   grid_origin_y;
    logic [7:0]   grid_step_x;
    logic [7:0]   grid_step_y;
    logic [4:0]   grid_count_x;
    logic [3:0]   grid_count_y;
    logic [17:0]  sad_threshold;
    logic [15:0]  texture_min;
    logic [7:0]   min_points;
    logic [3:0]   det_shift;
    logic [12:0]  center_x;
    logic [12:0]  center_y;
    logic [3:0]   norm;
    logic [31:0]  model_s;
    logic [31:0]  model_k;
    logic [31:0]  model_tx;
    logic [31:0]  model_ty;
  } shadow_t;

  logic    cfg_gclk;
  shadow_t cfg_shadow;

  fba_cg u_cfg_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cfg_load),
    .test_en (scan_en),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    cfg_shadow.job           <= cfg_hclk.job;
    cfg_shadow.irq_enable    <= cfg_hclk.irq_enable;
    cfg_shadow.width         <= cfg_hclk.width;
    cfg_shadow.height        <= cfg_hclk.height;
    cfg_shadow.ref_y_base    <= cfg_hclk.ref_y_base[31:5];
    cfg_shadow.ref_l1_base   <= cfg_hclk.ref_l1_base[31:5];
    cfg_shadow.ref_l2_base   <= cfg_hclk.ref_l2_base[31:5];
    cfg_shadow.cap_y_base    <= cfg_hclk.cap_y_base[31:5];
    cfg_shadow.cap_c_base    <= cfg_hclk.cap_c_base[31:5];
    cfg_shadow.cap_l1_base   <= cfg_hclk.cap_l1_base[31:5];
    cfg_shadow.cap_l2_base   <= cfg_hclk.cap_l2_base[31:5];
    cfg_shadow.out_y_base    <= cfg_hclk.out_y_base[31:5];
    cfg_shadow.out_c_base    <= cfg_hclk.out_c_base[31:5];
    cfg_shadow.stride_y      <= cfg_hclk.stride_y[15:5];
    cfg_shadow.stride_l1     <= cfg_hclk.stride_l1[15:5];
    cfg_shadow.stride_l2     <= cfg_hclk.stride_l2[15:5];
    cfg_shadow.grid_origin_x <= cfg_hclk.grid_origin_x;
    cfg_shadow.grid_origin_y <= cfg_hclk.grid_origin_y;
    cfg_shadow.grid_step_x   <= cfg_hclk.grid_step_x;
    cfg_shadow.grid_step_y   <= cfg_hclk.grid_step_y;
    cfg_shadow.grid_count_x  <= cfg_hclk.grid_count_x;
    cfg_shadow.grid_count_y  <= cfg_hclk.grid_count_y;
    cfg_shadow.sad_threshold <= cfg_hclk.sad_threshold;
    cfg_shadow.texture_min   <= cfg_hclk.texture_min;
    cfg_shadow.min_points    <= cfg_hclk.min_points;
    cfg_shadow.det_shift     <= cfg_hclk.det_shift;
    cfg_shadow.center_x      <= cfg_hclk.center_x;
    cfg_shadow.center_y      <= cfg_hclk.center_y;
    cfg_shadow.norm          <= cfg_hclk.norm;
    cfg_shadow.model_s       <= cfg_hclk.model_s;
    cfg_shadow.model_k       <= cfg_hclk.model_k;
    cfg_shadow.model_tx      <= cfg_hclk.model_tx;
    cfg_shadow.model_ty      <= cfg_hclk.model_ty;
  end

  always_comb begin
    cfg.job           = cfg_shadow.job;
    cfg.irq_enable    = cfg_shadow.irq_enable;
    cfg.width         = cfg_shadow.width;
    cfg.height        = cfg_shadow.height;
    cfg.ref_y_base    = {cfg_shadow.ref_y_base, 5'd0};
    cfg.ref_l1_base   = {cfg_shadow.ref_l1_base, 5'd0};
    cfg.ref_l2_base   = {cfg_shadow.ref_l2_base, 5'd0};
    cfg.cap_y_base    = {cfg_shadow.cap_y_base, 5'd0};
    cfg.cap_c_base    = {cfg_shadow.cap_c_base, 5'd0};
    cfg.cap_l1_base   = {cfg_shadow.cap_l1_base, 5'd0};
    cfg.cap_l2_base   = {cfg_shadow.cap_l2_base, 5'd0};
    cfg.out_y_base    = {cfg_shadow.out_y_base, 5'd0};
    cfg.out_c_base    = {cfg_shadow.out_c_base, 5'd0};
    cfg.stride_y      = {cfg_shadow.stride_y, 5'd0};
    cfg.stride_l1     = {cfg_shadow.stride_l1, 5'd0};
    cfg.stride_l2     = {cfg_shadow.stride_l2, 5'd0};
    cfg.grid_origin_x = cfg_shadow.grid_origin_x;
    cfg.grid_origin_y = cfg_shadow.grid_origin_y;
    cfg.grid_step_x   = cfg_shadow.grid_step_x;
    cfg.grid_step_y   = cfg_shadow.grid_step_y;
    cfg.grid_count_x  = cfg_shadow.grid_count_x;
    cfg.grid_count_y  = cfg_shadow.grid_count_y;
    cfg.sad_threshold = cfg_shadow.sad_threshold;
    cfg.texture_min   = cfg_shadow.texture_min;
    cfg.min_points    = cfg_shadow.min_points;
    cfg.det_shift     = cfg_shadow.det_shift;
    cfg.center_x      = cfg_shadow.center_x;
    cfg.center_y      = cfg_shadow.center_y;
    cfg.norm          = cfg_shadow.norm;
    cfg.model_s       = cfg_shadow.model_s;
    cfg.model_k       = cfg_shadow.model_k;
    cfg.model_tx      = cfg_shadow.model_tx;
    cfg.model_ty      = cfg_shadow.model_ty;
  end

endmodule
