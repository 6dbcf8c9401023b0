// Clock-domain crossings between the register file (hclk) and the core (clk)
//
// START is a four-phase request with an acknowledge or a refusal. The core copies the
// configuration bus, which the stalled START write holds still, into its shadow
// registers and starts the job four cycles later unless the fabric reset has been seen
// meanwhile. Results return by a second four-phase handshake, whose end raises the
// interrupt, and IRQ clears cross as a toggle. Each handshake is idle while either
// domain is in reset.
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
  // acknowledge has come back, so the register file samples them in the one cycle
  // that result_valid_hclk marks.
  always_ff @(posedge hclk) begin
    if (!hclk_side_rst_n) begin
      result_ack_hclk <= 1'b0;
    end else begin
      result_ack_hclk <= result_req_hclk;
    end
  end

  assign result_valid_hclk = result_req_hclk & ~result_ack_hclk & core_rst_n_sync;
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
  // The low address and stride bits are zero by definition and are not copied.
  logic     cfg_gclk;
  fba_cfg_t cfg_shadow;

  fba_cg u_cfg_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (cfg_load),
    .test_en (scan_en),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    cfg_shadow <= cfg_hclk;
  end

  always_comb begin
    cfg                   = cfg_shadow;
    cfg.ref_y_base[4:0]   = 5'd0;
    cfg.ref_l1_base[4:0]  = 5'd0;
    cfg.ref_l2_base[4:0]  = 5'd0;
    cfg.cap_y_base[4:0]   = 5'd0;
    cfg.cap_c_base[4:0]   = 5'd0;
    cfg.cap_l1_base[4:0]  = 5'd0;
    cfg.cap_l2_base[4:0]  = 5'd0;
    cfg.out_y_base[4:0]   = 5'd0;
    cfg.out_c_base[4:0]   = 5'd0;
    cfg.stride_y[4:0]     = 5'd0;
    cfg.stride_l1[4:0]    = 5'd0;
    cfg.stride_l2[4:0]    = 5'd0;
  end

endmodule
