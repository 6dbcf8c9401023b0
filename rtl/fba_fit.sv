// Least-squares fit of the model to the block vectors.
// Every accepted valid point adds its products to the normal-equation sums, one product at a
// time on a shared sequential multiplier. After the last point we eliminate the shifts, scale
// the 2x2 system for s and k to 31-bit entries, solve it by Cramer's rule and back-substitute
// the shifts, with all four quotients from one sequential divider. A short microprogram steps
// through the work, so the fit takes a fixed number of cycles.
module fba_fit
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  logic         start,
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic         pt_ok,
  input  logic         pt_last,
  input  logic [12:0]  pt_x,
  input  logic [12:0]  pt_y,
  input  logic [7:0]   pt_vx,
  input  logic [7:0]   pt_vy,
  output logic         done,
  output fba_model_t   model,
  output logic         failed,
  output logic [1:0]   reason,
  output logic [7:0]   points
);

  // microinstructions
  localparam logic [3:0] OP_LX   = 4'd0;
  localparam logic [3:0] OP_LY   = 4'd1;
  localparam logic [3:0] OP_MUL  = 4'd2;
  localparam logic [3:0] OP_ALU  = 4'd3;
  localparam logic [3:0] OP_ABS  = 4'd4;
  localparam logic [3:0] OP_ST   = 4'd5;
  localparam logic [3:0] OP_QSH  = 4'd6;
  localparam logic [3:0] OP_NORM = 4'd7;
  localparam logic [3:0] OP_DSH  = 4'd8;
  localparam logic [3:0] OP_CHKN = 4'd9;
  localparam logic [3:0] OP_CHKD = 4'd10;
  localparam logic [3:0] OP_DIV  = 4'd11;
  localparam logic [3:0] OP_NEXT = 4'd12;
  localparam logic [3:0] OP_END  = 4'd13;

  // operand and destination codes
  localparam logic [5:0] SEL_NONE = 6'd0;
  localparam logic [5:0] SEL_X    = 6'd1;
  localparam logic [5:0] SEL_Y    = 6'd2;
  localparam logic [5:0] SEL_U    = 6'd3;
  localparam logic [5:0] SEL_V    = 6'd4;
  localparam logic [5:0] SEL_Q    = 6'd5;
  localparam logic [5:0] SEL_N    = 6'd6;
  localparam logic [5:0] SEL_PR   = 6'd7;
  localparam logic [5:0] SEL_PP   = 6'd8;
  localparam logic [5:0] SEL_PRQ  = 6'd9;
  localparam logic [5:0] SEL_SX   = 6'd10;
  localparam logic [5:0] SEL_SY   = 6'd11;
  localparam logic [5:0] SEL_SU   = 6'd12;
  localparam logic [5:0] SEL_SV   = 6'd13;
  localparam logic [5:0] SEL_SR   = 6'd14;
  localparam logic [5:0] SEL_SRQ  = 6'd15;
  localparam logic [5:0] SEL_SRQQ = 6'd16;
  localparam logic [5:0] SEL_SP   = 6'd17;
  localparam logic [5:0] SEL_SPQ  = 6'd18;
  localparam logic [5:0] SEL_SXQ  = 6'd19;
  localparam logic [5:0] SEL_SYQ  = 6'd20;
  localparam logic [5:0] SEL_W0   = 6'd21;
  localparam logic [5:0] SEL_W1   = 6'd22;
  localparam logic [5:0] SEL_W2   = 6'd23;
  localparam logic [5:0] SEL_W3   = 6'd24;
  localparam logic [5:0] SEL_W4   = 6'd25;
  localparam logic [5:0] SEL_E0   = 6'd26;
  localparam logic [5:0] SEL_E1   = 6'd27;
  localparam logic [5:0] SEL_E2   = 6'd28;
  localparam logic [5:0] SEL_A    = 6'd29;
  localparam logic [5:0] SEL_K    = 6'd30;
  localparam logic [5:0] SEL_TX   = 6'd31;
  localparam logic [5:0] SEL_TY   = 6'd32;

  localparam logic [1:0] SHIFT_0  = 2'd0;
  localparam logic [1:0] SHIFT_16 = 2'd1;
  localparam logic [1:0] SHIFT_32 = 2'd2;
  localparam logic [1:0] SHIFT_40 = 2'd3;

  localparam logic [7:0] SOLVE_PC = 8'd67;

  typedef struct packed {
    logic [3:0] op;
    logic [5:0] select;
    logic [1:0] shift;
    logic       subtract;
    logic       clear;
    logic       product;
  } step_t;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t      state;
  logic [7:0]  pc;
  logic [5:0]  count;
  step_t       step;
  logic [5:0]  length;
  logic        step_end;
  logic        accept;
  logic        last;
  logic        empty;
  logic [7:0]  valid_count;

  // point
  logic signed [13:0] coord_x;
  logic signed [13:0] coord_y;
  logic signed [7:0]  vector_x;
  logic signed [7:0]  vector_y;
  logic        [42:0] radius_shift;
  logic        [15:0] radius_q;

  // per-point terms
  logic signed [27:0] term_r;
  logic signed [22:0] term_p;
  logic signed [43:0] term_rq;

  // normal-equation sums
  logic signed [21:0] sum_x;
  logic signed [21:0] sum_y;
  logic signed [15:0] sum_u;
  logic signed [15:0] sum_v;
  logic signed [33:0] sum_r;
  logic signed [49:0] sum_rq;
  logic signed [64:0] sum_rqq;
  logic signed [28:0] sum_p;
  logic signed [44:0] sum_pq;
  logic signed [36:0] sum_xq;
  logic signed [36:0] sum_yq;

  // reduced system and Cramer terms
  logic signed [74:0] reduced [5];
  logic signed [63:0] cramer [3];

  // results
  logic signed [21:0] param_a;
  logic signed [21:0] param_k;
  logic signed [24:0] param_tx;
  logic signed [24:0] param_ty;

  // datapath
  logic signed [74:0] operand;
  logic signed [74:0] sum_operand;
  logic signed [74:0] product;
  logic signed [74:0] addend;
  logic signed [74:0] base;
  logic signed [74:0] accumulator;
  logic               carry;
  logic               invert;
  logic               negative;
  logic               normalize;
  logic               data_enable;
  logic               divide_enable;
  logic               data_clk;
  logic               divide_clk;

  // microprogram
  always_comb begin
    case (pc)
        0: step = '{OP_LX, SEL_X, SHIFT_0, 1'b0, 1'b0, 1'b0};
        1: step = '{OP_LY, SEL_X, SHIFT_0, 1'b0, 1'b0, 1'b0};
        2: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
        3: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
        4: step = '{OP_LX, SEL_Y, SHIFT_0, 1'b0, 1'b0, 1'b0};
        5: step = '{OP_LY, SEL_Y, SHIFT_0, 1'b0, 1'b0, 1'b0};
        6: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
        7: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b1};
        8: step = '{OP_ST, SEL_PR, SHIFT_0, 1'b0, 1'b0, 1'b0};
        9: step = '{OP_ALU, SEL_SR, SHIFT_0, 1'b0, 1'b0, 1'b0};
       10: step = '{OP_ST, SEL_SR, SHIFT_0, 1'b0, 1'b0, 1'b0};
       11: step = '{OP_QSH, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       12: step = '{OP_LX, SEL_X, SHIFT_0, 1'b0, 1'b0, 1'b0};
       13: step = '{OP_LY, SEL_U, SHIFT_0, 1'b0, 1'b0, 1'b0};
       14: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       15: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
       16: step = '{OP_LX, SEL_Y, SHIFT_0, 1'b0, 1'b0, 1'b0};
       17: step = '{OP_LY, SEL_V, SHIFT_0, 1'b0, 1'b0, 1'b0};
       18: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       19: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b1};
       20: step = '{OP_ST, SEL_PP, SHIFT_0, 1'b0, 1'b0, 1'b0};
       21: step = '{OP_ALU, SEL_SP, SHIFT_0, 1'b0, 1'b0, 1'b0};
       22: step = '{OP_ST, SEL_SP, SHIFT_0, 1'b0, 1'b0, 1'b0};
       23: step = '{OP_LX, SEL_PP, SHIFT_0, 1'b0, 1'b0, 1'b0};
       24: step = '{OP_LY, SEL_Q, SHIFT_0, 1'b0, 1'b0, 1'b0};
       25: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       26: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
       27: step = '{OP_ALU, SEL_SPQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       28: step = '{OP_ST, SEL_SPQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       29: step = '{OP_LX, SEL_X, SHIFT_0, 1'b0, 1'b0, 1'b0};
       30: step = '{OP_LY, SEL_Q, SHIFT_0, 1'b0, 1'b0, 1'b0};
       31: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       32: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
       33: step = '{OP_ALU, SEL_SXQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       34: step = '{OP_ST, SEL_SXQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       35: step = '{OP_LX, SEL_Y, SHIFT_0, 1'b0, 1'b0, 1'b0};
       36: step = '{OP_LY, SEL_Q, SHIFT_0, 1'b0, 1'b0, 1'b0};
       37: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       38: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
       39: step = '{OP_ALU, SEL_SYQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       40: step = '{OP_ST, SEL_SYQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       41: step = '{OP_LX, SEL_PR, SHIFT_0, 1'b0, 1'b0, 1'b0};
       42: step = '{OP_LY, SEL_Q, SHIFT_0, 1'b0, 1'b0, 1'b0};
       43: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       44: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
       45: step = '{OP_ST, SEL_PRQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       46: step = '{OP_ALU, SEL_SRQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       47: step = '{OP_ST, SEL_SRQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       48: step = '{OP_LX, SEL_PRQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       49: step = '{OP_LY, SEL_Q, SHIFT_0, 1'b0, 1'b0, 1'b0};
       50: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       51: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
       52: step = '{OP_ALU, SEL_SRQQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       53: step = '{OP_ST, SEL_SRQQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       54: step = '{OP_ALU, SEL_X, SHIFT_0, 1'b0, 1'b1, 1'b0};
       55: step = '{OP_ALU, SEL_SX, SHIFT_0, 1'b0, 1'b0, 1'b0};
       56: step = '{OP_ST, SEL_SX, SHIFT_0, 1'b0, 1'b0, 1'b0};
       57: step = '{OP_ALU, SEL_Y, SHIFT_0, 1'b0, 1'b1, 1'b0};
       58: step = '{OP_ALU, SEL_SY, SHIFT_0, 1'b0, 1'b0, 1'b0};
       59: step = '{OP_ST, SEL_SY, SHIFT_0, 1'b0, 1'b0, 1'b0};
       60: step = '{OP_ALU, SEL_U, SHIFT_0, 1'b0, 1'b1, 1'b0};
       61: step = '{OP_ALU, SEL_SU, SHIFT_0, 1'b0, 1'b0, 1'b0};
       62: step = '{OP_ST, SEL_SU, SHIFT_0, 1'b0, 1'b0, 1'b0};
       63: step = '{OP_ALU, SEL_V, SHIFT_0, 1'b0, 1'b1, 1'b0};
       64: step = '{OP_ALU, SEL_SV, SHIFT_0, 1'b0, 1'b0, 1'b0};
       65: step = '{OP_ST, SEL_SV, SHIFT_0, 1'b0, 1'b0, 1'b0};
       66: step = '{OP_NEXT, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       67: step = '{OP_CHKN, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       68: step = '{OP_LX, SEL_SR, SHIFT_0, 1'b0, 1'b0, 1'b0};
       69: step = '{OP_LY, SEL_N, SHIFT_0, 1'b0, 1'b0, 1'b0};
       70: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       71: step = '{OP_ALU, SEL_NONE, SHIFT_32, 1'b0, 1'b1, 1'b1};
       72: step = '{OP_LX, SEL_SX, SHIFT_0, 1'b0, 1'b0, 1'b0};
       73: step = '{OP_LY, SEL_SX, SHIFT_0, 1'b0, 1'b0, 1'b0};
       74: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       75: step = '{OP_ALU, SEL_NONE, SHIFT_32, 1'b1, 1'b0, 1'b1};
       76: step = '{OP_LX, SEL_SY, SHIFT_0, 1'b0, 1'b0, 1'b0};
       77: step = '{OP_LY, SEL_SY, SHIFT_0, 1'b0, 1'b0, 1'b0};
       78: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       79: step = '{OP_ALU, SEL_NONE, SHIFT_32, 1'b1, 1'b0, 1'b1};
       80: step = '{OP_ST, SEL_W0, SHIFT_0, 1'b0, 1'b0, 1'b0};
       81: step = '{OP_LX, SEL_SRQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       82: step = '{OP_LY, SEL_N, SHIFT_0, 1'b0, 1'b0, 1'b0};
       83: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       84: step = '{OP_ALU, SEL_NONE, SHIFT_16, 1'b0, 1'b1, 1'b1};
       85: step = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       86: step = '{OP_LY, SEL_SX, SHIFT_0, 1'b0, 1'b0, 1'b0};
       87: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       88: step = '{OP_ALU, SEL_NONE, SHIFT_16, 1'b1, 1'b0, 1'b1};
       89: step = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       90: step = '{OP_LY, SEL_SY, SHIFT_0, 1'b0, 1'b0, 1'b0};
       91: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       92: step = '{OP_ALU, SEL_NONE, SHIFT_16, 1'b1, 1'b0, 1'b1};
       93: step = '{OP_ST, SEL_W1, SHIFT_0, 1'b0, 1'b0, 1'b0};
       94: step = '{OP_LX, SEL_SRQQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       95: step = '{OP_LY, SEL_N, SHIFT_0, 1'b0, 1'b0, 1'b0};
       96: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
       97: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
       98: step = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
       99: step = '{OP_LY, SEL_SXQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
      100: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      101: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b1, 1'b0, 1'b1};
      102: step = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
      103: step = '{OP_LY, SEL_SYQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
      104: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      105: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b1, 1'b0, 1'b1};
      106: step = '{OP_ST, SEL_W2, SHIFT_0, 1'b0, 1'b0, 1'b0};
      107: step = '{OP_LX, SEL_SP, SHIFT_0, 1'b0, 1'b0, 1'b0};
      108: step = '{OP_LY, SEL_N, SHIFT_0, 1'b0, 1'b0, 1'b0};
      109: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      110: step = '{OP_ALU, SEL_NONE, SHIFT_32, 1'b0, 1'b1, 1'b1};
      111: step = '{OP_LX, SEL_SX, SHIFT_0, 1'b0, 1'b0, 1'b0};
      112: step = '{OP_LY, SEL_SU, SHIFT_0, 1'b0, 1'b0, 1'b0};
      113: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      114: step = '{OP_ALU, SEL_NONE, SHIFT_32, 1'b1, 1'b0, 1'b1};
      115: step = '{OP_LX, SEL_SY, SHIFT_0, 1'b0, 1'b0, 1'b0};
      116: step = '{OP_LY, SEL_SV, SHIFT_0, 1'b0, 1'b0, 1'b0};
      117: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      118: step = '{OP_ALU, SEL_NONE, SHIFT_32, 1'b1, 1'b0, 1'b1};
      119: step = '{OP_ST, SEL_W3, SHIFT_0, 1'b0, 1'b0, 1'b0};
      120: step = '{OP_LX, SEL_SPQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
      121: step = '{OP_LY, SEL_N, SHIFT_0, 1'b0, 1'b0, 1'b0};
      122: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      123: step = '{OP_ALU, SEL_NONE, SHIFT_16, 1'b0, 1'b1, 1'b1};
      124: step = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
      125: step = '{OP_LY, SEL_SU, SHIFT_0, 1'b0, 1'b0, 1'b0};
      126: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      127: step = '{OP_ALU, SEL_NONE, SHIFT_16, 1'b1, 1'b0, 1'b1};
      128: step = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
      129: step = '{OP_LY, SEL_SV, SHIFT_0, 1'b0, 1'b0, 1'b0};
      130: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      131: step = '{OP_ALU, SEL_NONE, SHIFT_16, 1'b1, 1'b0, 1'b1};
      132: step = '{OP_ST, SEL_W4, SHIFT_0, 1'b0, 1'b0, 1'b0};
      133: step = '{OP_NORM, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      134: step = '{OP_LX, SEL_W0, SHIFT_0, 1'b0, 1'b0, 1'b0};
      135: step = '{OP_LY, SEL_W2, SHIFT_0, 1'b0, 1'b0, 1'b0};
      136: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      137: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
      138: step = '{OP_ST, SEL_E1, SHIFT_0, 1'b0, 1'b0, 1'b0};
      139: step = '{OP_LX, SEL_W1, SHIFT_0, 1'b0, 1'b0, 1'b0};
      140: step = '{OP_LY, SEL_W1, SHIFT_0, 1'b0, 1'b0, 1'b0};
      141: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      142: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b1, 1'b0, 1'b1};
      143: step = '{OP_ST, SEL_E0, SHIFT_0, 1'b0, 1'b0, 1'b0};
      144: step = '{OP_DSH, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      145: step = '{OP_ALU, SEL_E1, SHIFT_0, 1'b0, 1'b1, 1'b0};
      146: step = '{OP_ALU, SEL_E0, SHIFT_0, 1'b1, 1'b0, 1'b0};
      147: step = '{OP_CHKD, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      148: step = '{OP_LX, SEL_W3, SHIFT_0, 1'b0, 1'b0, 1'b0};
      149: step = '{OP_LY, SEL_W2, SHIFT_0, 1'b0, 1'b0, 1'b0};
      150: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      151: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
      152: step = '{OP_LX, SEL_W4, SHIFT_0, 1'b0, 1'b0, 1'b0};
      153: step = '{OP_LY, SEL_W1, SHIFT_0, 1'b0, 1'b0, 1'b0};
      154: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      155: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b1, 1'b0, 1'b1};
      156: step = '{OP_ST, SEL_E1, SHIFT_0, 1'b0, 1'b0, 1'b0};
      157: step = '{OP_LX, SEL_W0, SHIFT_0, 1'b0, 1'b0, 1'b0};
      158: step = '{OP_LY, SEL_W4, SHIFT_0, 1'b0, 1'b0, 1'b0};
      159: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      160: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b0, 1'b1, 1'b1};
      161: step = '{OP_LX, SEL_W1, SHIFT_0, 1'b0, 1'b0, 1'b0};
      162: step = '{OP_LY, SEL_W3, SHIFT_0, 1'b0, 1'b0, 1'b0};
      163: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      164: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b1, 1'b0, 1'b1};
      165: step = '{OP_ST, SEL_E2, SHIFT_0, 1'b0, 1'b0, 1'b0};
      166: step = '{OP_ABS, SEL_E1, SHIFT_0, 1'b0, 1'b1, 1'b0};
      167: step = '{OP_DIV, SEL_A, SHIFT_0, 1'b0, 1'b0, 1'b0};
      168: step = '{OP_ABS, SEL_E2, SHIFT_0, 1'b0, 1'b1, 1'b0};
      169: step = '{OP_DIV, SEL_K, SHIFT_0, 1'b0, 1'b0, 1'b0};
      170: step = '{OP_ALU, SEL_SU, SHIFT_40, 1'b0, 1'b1, 1'b0};
      171: step = '{OP_LX, SEL_SX, SHIFT_0, 1'b0, 1'b0, 1'b0};
      172: step = '{OP_LY, SEL_A, SHIFT_0, 1'b0, 1'b0, 1'b0};
      173: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      174: step = '{OP_ALU, SEL_NONE, SHIFT_16, 1'b1, 1'b0, 1'b1};
      175: step = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
      176: step = '{OP_LY, SEL_K, SHIFT_0, 1'b0, 1'b0, 1'b0};
      177: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      178: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b1, 1'b0, 1'b1};
      179: step = '{OP_ST, SEL_E1, SHIFT_0, 1'b0, 1'b0, 1'b0};
      180: step = '{OP_ABS, SEL_E1, SHIFT_0, 1'b0, 1'b1, 1'b0};
      181: step = '{OP_DIV, SEL_TX, SHIFT_0, 1'b0, 1'b0, 1'b0};
      182: step = '{OP_ALU, SEL_SV, SHIFT_40, 1'b0, 1'b1, 1'b0};
      183: step = '{OP_LX, SEL_SY, SHIFT_0, 1'b0, 1'b0, 1'b0};
      184: step = '{OP_LY, SEL_A, SHIFT_0, 1'b0, 1'b0, 1'b0};
      185: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      186: step = '{OP_ALU, SEL_NONE, SHIFT_16, 1'b1, 1'b0, 1'b1};
      187: step = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0, 1'b0};
      188: step = '{OP_LY, SEL_K, SHIFT_0, 1'b0, 1'b0, 1'b0};
      189: step = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      190: step = '{OP_ALU, SEL_NONE, SHIFT_0, 1'b1, 1'b0, 1'b1};
      191: step = '{OP_ST, SEL_E2, SHIFT_0, 1'b0, 1'b0, 1'b0};
      192: step = '{OP_ABS, SEL_E2, SHIFT_0, 1'b0, 1'b1, 1'b0};
      193: step = '{OP_DIV, SEL_TY, SHIFT_0, 1'b0, 1'b0, 1'b0};
      194: step = '{OP_END, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
      default: step = '{OP_END, SEL_NONE, SHIFT_0, 1'b0, 1'b0, 1'b0};
    endcase
  end

  always_comb begin
    case (step.op)
      OP_MUL:  length = 6'd37;
      OP_ALU:  length = 6'd2;
      OP_ABS:  length = 6'd2;
      OP_QSH:  length = 6'd16;
      OP_NORM: length = 6'd44;
      OP_DSH:  length = 6'd15;
      OP_DIV:  length = 6'd28;
      default: length = 6'd1;
    endcase
  end

  assign step_end = count == length - 6'd1;
  assign pt_ready = state == WAIT;
  assign accept = pt_valid & pt_ready;

  // clock gates
  assign data_enable = state == RUN || accept;
  assign divide_enable = state == RUN && step.op == OP_DIV;

  fba_cg u_cg_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (data_enable),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  fba_cg u_cg_divide (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (divide_enable),
    .test_en (scan_en),
    .gclk    (divide_clk)
  );

  // division result
  logic        overflow;
  logic [24:0] quotient;
  logic [24:0] rounded;
  logic        shift_quotient;
  logic        out_of_range;
  logic [24:0] magnitude;

  assign shift_quotient = step.select == SEL_TX || step.select == SEL_TY;
  assign rounded = 25'((26'(quotient) + 26'd1) >> 1);
  assign out_of_range = overflow || (shift_quotient ? rounded > 25'h080_0000 : rounded > 25'h010_0000);
  assign magnitude = negative ? -rounded : rounded;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      pc          <= '0;
      count       <= '0;
      last        <= 1'b0;
      empty       <= 1'b1;
      valid_count <= '0;
      done        <= 1'b0;
      failed      <= 1'b0;
      reason      <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state       <= WAIT;
        pc          <= '0;
        count       <= '0;
        empty       <= 1'b1;
        valid_count <= '0;
        failed      <= 1'b0;
        reason      <= '0;
      end else if (state == WAIT) begin
        count <= '0;
        if (accept) begin
          last <= pt_last;
          if (pt_ok) begin
            state       <= RUN;
            pc          <= '0;
            valid_count <= valid_count + 8'd1;
          end else if (pt_last) begin
            state <= RUN;
            pc    <= SOLVE_PC;
          end
        end
      end else if (state == RUN) begin
        count <= step_end ? '0 : count + 6'd1;
        if (step_end)
          pc <= pc + 8'd1;

        case (step.op)
          OP_NEXT: begin
            empty <= 1'b0;
            if (last)
              pc <= SOLVE_PC;
            else
              state <= WAIT;
          end
          OP_CHKN: begin
            if (valid_count < cfg.min_points) begin
              state  <= IDLE;
              done   <= 1'b1;
              failed <= 1'b1;
              reason <= 2'd1;
            end
          end
          OP_CHKD: begin
            if (!accumulator[74]) begin
              state  <= IDLE;
              done   <= 1'b1;
              failed <= 1'b1;
              reason <= 2'd2;
            end
          end
          OP_DIV: begin
            if (step_end && out_of_range) begin
              state  <= IDLE;
              done   <= 1'b1;
              failed <= 1'b1;
              reason <= 2'd3;
            end
          end
          OP_END: begin
            state <= IDLE;
            done  <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      param_a  <= '0;
      param_k  <= '0;
      param_tx <= '0;
      param_ty <= '0;
    end else if (state == RUN && step.op == OP_DIV && step_end && !out_of_range) begin
      case (step.select)
        SEL_A:   param_a  <= 22'(magnitude);
        SEL_K:   param_k  <= 22'(magnitude);
        SEL_TX:  param_tx <= magnitude;
        default: param_ty <= magnitude;
      endcase
    end
  end

  assign model.s = 32'sh0100_0000 + 32'(param_a);
  assign model.k = 32'(param_k);
  assign model.tx = 32'(param_tx);
  assign model.ty = 32'(param_ty);
  assign points = valid_count;

  // operand bus, sums read as zero until the first point is in
  always_comb begin
    case (step.select)
      SEL_X:    operand = 75'(coord_x);
      SEL_Y:    operand = 75'(coord_y);
      SEL_U:    operand = 75'(vector_x);
      SEL_V:    operand = 75'(vector_y);
      SEL_Q:    operand = 75'(radius_q);
      SEL_N:    operand = 75'(valid_count);
      SEL_PR:   operand = 75'(term_r);
      SEL_PP:   operand = 75'(term_p);
      SEL_PRQ:  operand = 75'(term_rq);
      SEL_W0:   operand = 75'($signed(reduced[0][30:0]));
      SEL_W1:   operand = 75'($signed(reduced[1][30:0]));
      SEL_W2:   operand = 75'($signed(reduced[2][30:0]));
      SEL_W3:   operand = 75'($signed(reduced[3][30:0]));
      SEL_W4:   operand = 75'($signed(reduced[4][30:0]));
      SEL_E0:   operand = 75'(cramer[0]);
      SEL_E1:   operand = 75'(cramer[1]);
      SEL_E2:   operand = 75'(cramer[2]);
      SEL_A:    operand = 75'(param_a);
      SEL_K:    operand = 75'(param_k);
      default:  operand = empty ? '0 : sum_operand;
    endcase
  end

  always_comb begin
    case (step.select)
      SEL_SX:   sum_operand = 75'(sum_x);
      SEL_SY:   sum_operand = 75'(sum_y);
      SEL_SU:   sum_operand = 75'(sum_u);
      SEL_SV:   sum_operand = 75'(sum_v);
      SEL_SR:   sum_operand = 75'(sum_r);
      SEL_SRQ:  sum_operand = 75'(sum_rq);
      SEL_SRQQ: sum_operand = 75'(sum_rqq);
      SEL_SP:   sum_operand = 75'(sum_p);
      SEL_SPQ:  sum_operand = 75'(sum_pq);
      SEL_SXQ:  sum_operand = 75'(sum_xq);
      default:  sum_operand = 75'(sum_yq);
    endcase
  end

  // multiplier
  fba_fit_mul u_mul (
    .clk     (data_clk),
    .load_x  (state == RUN && step.op == OP_LX),
    .load_y  (state == RUN && step.op == OP_LY),
    .step    (state == RUN && step.op == OP_MUL),
    .last    (count == 6'd36),
    .operand (operand),
    .product (product)
  );

  // adder, low half in the first cycle and high half in the second
  always_comb begin
    logic signed [74:0] source;
    source = step.product ? product : operand;
    case (step.shift)
      SHIFT_16: addend = source <<< 16;
      SHIFT_32: addend = source <<< 32;
      SHIFT_40: addend = source <<< 40;
      default:  addend = source;
    endcase
    invert = step.subtract || (step.op == OP_ABS && operand[74]);
    if (invert)
      addend = ~addend;
    base = step.clear ? '0 : accumulator;
  end

  always_ff @(posedge data_clk) begin
    if (state == RUN && (step.op == OP_ALU || step.op == OP_ABS)) begin
      if (count == 6'd0)
        {carry, accumulator[37:0]} <= 39'(base[37:0]) + 39'(addend[37:0]) + 39'(invert);
      else
        accumulator[74:38] <= base[74:38] + addend[74:38] + 37'(carry);
    end
    if (state == RUN && step.op == OP_ABS && count == 6'd0)
      negative <= operand[74];
  end

  // point registers, relative to the optical center
  always_ff @(posedge data_clk) begin
    if (accept) begin
      coord_x  <= $signed({1'b0, pt_x}) - $signed({1'b0, cfg.center_x});
      coord_y  <= $signed({1'b0, pt_y}) - $signed({1'b0, cfg.center_y});
      vector_x <= pt_vx;
      vector_y <= pt_vy;
    end
  end

  // radius in units of 2^-16 of the norm circle, clamped below 1
  always_ff @(posedge data_clk) begin
    if (state == RUN && step.op == OP_QSH) begin
      if (count == 6'd0)
        radius_shift <= {term_r[26:0], 16'd0};
      else if (count <= 6'(cfg.norm))
        radius_shift <= radius_shift >> 2;
    end
  end

  assign radius_q = |radius_shift[42:16] ? 16'hFFFF : radius_shift[15:0];

  // stores
  always_ff @(posedge data_clk) begin
    if (state == RUN && step.op == OP_ST) begin
      case (step.select)
        SEL_PR:   term_r   <= accumulator[27:0];
        SEL_PP:   term_p   <= accumulator[22:0];
        SEL_PRQ:  term_rq  <= accumulator[43:0];
        SEL_SX:   sum_x    <= accumulator[21:0];
        SEL_SY:   sum_y    <= accumulator[21:0];
        SEL_SU:   sum_u    <= accumulator[15:0];
        SEL_SV:   sum_v    <= accumulator[15:0];
        SEL_SR:   sum_r    <= accumulator[33:0];
        SEL_SRQ:  sum_rq   <= accumulator[49:0];
        SEL_SRQQ: sum_rqq  <= accumulator[64:0];
        SEL_SP:   sum_p    <= accumulator[28:0];
        SEL_SPQ:  sum_pq   <= accumulator[44:0];
        SEL_SXQ:  sum_xq   <= accumulator[36:0];
        SEL_SYQ:  sum_yq   <= accumulator[36:0];
        SEL_E0:   cramer[0] <= accumulator[63:0];
        SEL_E1:   cramer[1] <= accumulator[63:0];
        SEL_E2:   cramer[2] <= accumulator[63:0];
        default: ;
      endcase
    end
    if (state == RUN && step.op == OP_DSH && count < 6'(cfg.det_shift))
      cramer[1] <= cramer[1] >>> 1;
  end

  // reduced system, shifted right together until every entry fits 31 bits
  always_comb begin
    normalize = 1'b0;
    for (int i = 0; i < 5; i++)
      if (reduced[i][74:30] != '0 && reduced[i][74:30] != '1)
        normalize = 1'b1;
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 5; i++) begin
      if (state == RUN && step.op == OP_ST && step.select == SEL_W0 + 6'(i))
        reduced[i] <= accumulator;
      else if (state == RUN && step.op == OP_NORM && normalize)
        reduced[i] <= reduced[i] >>> 1;
    end
  end

  // divider
  fba_fit_div u_div (
    .clk            (divide_clk),
    .load           (count == 6'd0),
    .check          (count == 6'd1),
    .step           (count != 6'd27),
    .remainder_init (shift_quotient ? 64'(accumulator[63:48]) : accumulator[63:0]),
    .dividend_low   (shift_quotient ? accumulator[47:23] : 25'd0),
    .divisor        (shift_quotient ? 64'(valid_count) : cramer[0]),
    .overflow       (overflow),
    .quotient       (quotient)
  );

endmodule
