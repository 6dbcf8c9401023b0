// Shared types of the focus-bracket alignment block
package fba_pkg;

  // job codes
  localparam logic [1:0] JOB_REF     = 2'd0;
  localparam logic [1:0] JOB_ANALYZE = 2'd1;
  localparam logic [1:0] JOB_WARP    = 2'd2;
  localparam logic [1:0] JOB_ALIGN   = 2'd3;

  // AXI read clients and write streams
  localparam int RD_PYR    = 0;
  localparam int RD_WINDOW = 1;
  localparam int RD_REF    = 2;
  localparam int RD_TILE   = 3;
  localparam int WR_L1     = 0;
  localparam int WR_L2     = 1;
  localparam int WR_LUMA   = 2;
  localparam int WR_CHROMA = 3;

  // Job configuration, copied into the core domain at START and held for the whole job
  typedef struct packed {
    logic [1:0]  job;
    logic        irq_enable;
    logic [12:0] width;
    logic [12:0] height;
    logic [31:0] ref_y_base;
    logic [31:0] ref_l1_base;
    logic [31:0] ref_l2_base;
    logic [31:0] cap_y_base;
    logic [31:0] cap_c_base;
    logic [31:0] cap_l1_base;
    logic [31:0] cap_l2_base;
    logic [31:0] out_y_base;
    logic [31:0] out_c_base;
    logic [15:0] stride_y;
    logic [15:0] stride_l1;
    logic [15:0] stride_l2;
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
    logic [12:0] center_x;
    logic [12:0] center_y;
    logic [3:0]  norm;
    logic [31:0] model_s;
    logic [31:0] model_k;
    logic [31:0] model_tx;
    logic [31:0] model_ty;
  } fba_cfg_t;

  // Model parameters as fitted or programmed
  typedef struct packed {
    logic [31:0] s;
    logic [31:0] k;
    logic [31:0] tx;
    logic [31:0] ty;
  } fba_model_t;

  // Status and figures returned to the register file at the end of a job. The pyramid and the warp move
  // whole quads, so the pixel figures leave out bits 1:0.
  typedef struct packed {
    logic        fit_failed;
    logic [1:0]  fit_reason;
    logic        range_error;
    logic        axi_error;
    logic [7:0]  valid_points;
    fba_model_t  model;
    logic [31:2] pyr_pixels;
    logic [31:0] pyr_cycles;
    logic [31:0] match_cycles;
    logic [31:0] fit_cycles;
    logic [31:2] warp_pixels;
    logic [31:0] warp_cycles;
  } fba_result_t;

  // Supported model range, checked after a fit and before every warp
  localparam logic signed [31:0] S_MIN  = 32'sh00F0_0000;
  localparam logic signed [31:0] S_MAX  = 32'sh0110_0000;
  localparam logic signed [31:0] K_MIN  = -32'sh0010_0000;
  localparam logic signed [31:0] K_MAX  = 32'sh0010_0000;
  localparam logic signed [31:0] T_MIN  = -32'sh0080_0000;
  localparam logic signed [31:0] T_MAX  = 32'sh0080_0000;

endpackage
