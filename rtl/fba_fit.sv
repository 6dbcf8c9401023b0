// Least-squares fit of the model to the block vectors.
// Every accepted valid point adds its products to the normal-equation sums, one product at a
// time on a shared sequential multiplier. After the last point we eliminate the shifts, scale
// the 2x2 system for s and k to 31-bit entries, solve it by Cramer's rule and back-substitute
// the shifts, with all four quotients from one sequential divider. A microprogram steps through
// the work, so every fit takes a fixed number of cycles.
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
  input  logic [7:1]   pt_vx,
  input  logic [7:1]   pt_vy,
  output logic         done,
  output fba_model_t   model,
  output logic         failed,
  output logic [1:0]   reason,
  output logic [7:0]   points
);

  // microinstructions
  localparam logic [3:0] OP_LX    = 4'd0;
  localparam logic [3:0] OP_LY    = 4'd1;
  localparam logic [3:0] OP_MUL   = 4'd2;
  localparam logic [3:0] OP_ALU   = 4'd3;
  localparam logic [3:0] OP_ABS   = 4'd4;
  localparam logic [3:0] OP_ST    = 4'd5;
  localparam logic [3:0] OP_QSH   = 4'd6;
  localparam logic [3:0] OP_SCAN  = 4'd7;
  localparam logic [3:0] OP_SCALE = 4'd8;
  localparam logic [3:0] OP_DSH   = 4'd9;
  localparam logic [3:0] OP_CHKN  = 4'd10;
  localparam logic [3:0] OP_CHKD  = 4'd11;
  localparam logic [3:0] OP_DIV   = 4'd12;
  localparam logic [3:0] OP_NEXT  = 4'd13;
  localparam logic [3:0] OP_END   = 4'd14;

  // operand and destination codes
  localparam logic [4:0] SEL_NONE = 5'd0;
  localparam logic [4:0] SEL_X    = 5'd1;
  localparam logic [4:0] SEL_Y    = 5'd2;
  localparam logic [4:0] SEL_U    = 5'd3;
  localparam logic [4:0] SEL_V    = 5'd4;
  localparam logic [4:0] SEL_Q    = 5'd5;
  localparam logic [4:0] SEL_N    = 5'd6;
  localparam logic [4:0] SEL_P    = 5'd7;
  localparam logic [4:0] SEL_ACC  = 5'd8;
  localparam logic [4:0] SEL_MY   = 5'd9;
  localparam logic [4:0] SEL_SX   = 5'd10;
  localparam logic [4:0] SEL_SY   = 5'd11;
  localparam logic [4:0] SEL_SU   = 5'd12;
  localparam logic [4:0] SEL_SV   = 5'd13;
  localparam logic [4:0] SEL_SR   = 5'd14;
  localparam logic [4:0] SEL_SRQ  = 5'd15;
  localparam logic [4:0] SEL_SRQQ = 5'd16;
  localparam logic [4:0] SEL_SP   = 5'd17;
  localparam logic [4:0] SEL_SPQ  = 5'd18;
  localparam logic [4:0] SEL_SXQ  = 5'd19;
  localparam logic [4:0] SEL_SYQ  = 5'd20;
  localparam logic [4:0] SEL_W0   = 5'd21;
  localparam logic [4:0] SEL_W1   = 5'd22;
  localparam logic [4:0] SEL_W2   = 5'd23;
  localparam logic [4:0] SEL_W3   = 5'd24;
  localparam logic [4:0] SEL_W4   = 5'd25;
  localparam logic [4:0] SEL_E0   = 5'd26;
  localparam logic [4:0] SEL_A    = 5'd27;
  localparam logic [4:0] SEL_K    = 5'd28;
  localparam logic [4:0] SEL_TX   = 5'd29;
  localparam logic [4:0] SEL_TY   = 5'd30;

  localparam logic [1:0] SHIFT_0  = 2'd0;
  localparam logic [1:0] SHIFT_16 = 2'd1;
  localparam logic [1:0] SHIFT_32 = 2'd2;
  localparam logic [1:0] SHIFT_40 = 2'd3;

  localparam logic [7:0] SOLVE_PC = 8'd63;

  localparam logic [30:0] SUM_PICKS = 31'h001F_FC00;

  typedef struct packed {
    logic [3:0] op;
    logic [4:0] select;
    logic [1:0] shift;
    logic       subtract;
    logic       clear;
  } step_t;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  function automatic step_t microcode(input logic [7:0] address);
    case (address)
      8'd0: microcode = '{OP_LX, SEL_X, SHIFT_0, 1'b0, 1'b0};
      8'd1: microcode = '{OP_LY, SEL_X, SHIFT_0, 1'b0, 1'b0};
      8'd2: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd3: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd4: microcode = '{OP_LX, SEL_Y, SHIFT_0, 1'b0, 1'b0};
      8'd5: microcode = '{OP_LY, SEL_Y, SHIFT_0, 1'b0, 1'b0};
      8'd6: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd7: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b0};
      8'd8: microcode = '{OP_LY, SEL_ACC, SHIFT_0, 1'b0, 1'b0};
      8'd9: microcode = '{OP_ALU, SEL_SR, SHIFT_0, 1'b0, 1'b0};
      8'd10: microcode = '{OP_ST, SEL_SR, SHIFT_0, 1'b0, 1'b0};
      8'd11: microcode = '{OP_ALU, SEL_MY, SHIFT_16, 1'b0, 1'b1};
      8'd12: microcode = '{OP_QSH, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd13: microcode = '{OP_ST, SEL_Q, SHIFT_0, 1'b0, 1'b0};
      8'd14: microcode = '{OP_LX, SEL_Q, SHIFT_0, 1'b0, 1'b0};
      8'd15: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd16: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd17: microcode = '{OP_ALU, SEL_SRQ, SHIFT_0, 1'b0, 1'b0};
      8'd18: microcode = '{OP_ST, SEL_SRQ, SHIFT_0, 1'b0, 1'b0};
      8'd19: microcode = '{OP_LY, SEL_P, SHIFT_0, 1'b0, 1'b0};
      8'd20: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd21: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd22: microcode = '{OP_ALU, SEL_SRQQ, SHIFT_0, 1'b0, 1'b0};
      8'd23: microcode = '{OP_ST, SEL_SRQQ, SHIFT_0, 1'b0, 1'b0};
      8'd24: microcode = '{OP_LY, SEL_X, SHIFT_0, 1'b0, 1'b0};
      8'd25: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd26: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd27: microcode = '{OP_ALU, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd28: microcode = '{OP_ST, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd29: microcode = '{OP_LY, SEL_Y, SHIFT_0, 1'b0, 1'b0};
      8'd30: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd31: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd32: microcode = '{OP_ALU, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd33: microcode = '{OP_ST, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd34: microcode = '{OP_LX, SEL_X, SHIFT_0, 1'b0, 1'b0};
      8'd35: microcode = '{OP_LY, SEL_U, SHIFT_0, 1'b0, 1'b0};
      8'd36: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd37: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd38: microcode = '{OP_LX, SEL_Y, SHIFT_0, 1'b0, 1'b0};
      8'd39: microcode = '{OP_LY, SEL_V, SHIFT_0, 1'b0, 1'b0};
      8'd40: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd41: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b0};
      8'd42: microcode = '{OP_LY, SEL_ACC, SHIFT_0, 1'b0, 1'b0};
      8'd43: microcode = '{OP_ALU, SEL_SP, SHIFT_0, 1'b0, 1'b0};
      8'd44: microcode = '{OP_ST, SEL_SP, SHIFT_0, 1'b0, 1'b0};
      8'd45: microcode = '{OP_LX, SEL_Q, SHIFT_0, 1'b0, 1'b0};
      8'd46: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd47: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd48: microcode = '{OP_ALU, SEL_SPQ, SHIFT_0, 1'b0, 1'b0};
      8'd49: microcode = '{OP_ST, SEL_SPQ, SHIFT_0, 1'b0, 1'b0};
      8'd50: microcode = '{OP_ALU, SEL_X, SHIFT_0, 1'b0, 1'b1};
      8'd51: microcode = '{OP_ALU, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd52: microcode = '{OP_ST, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd53: microcode = '{OP_ALU, SEL_Y, SHIFT_0, 1'b0, 1'b1};
      8'd54: microcode = '{OP_ALU, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd55: microcode = '{OP_ST, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd56: microcode = '{OP_ALU, SEL_U, SHIFT_0, 1'b0, 1'b1};
      8'd57: microcode = '{OP_ALU, SEL_SU, SHIFT_0, 1'b0, 1'b0};
      8'd58: microcode = '{OP_ST, SEL_SU, SHIFT_0, 1'b0, 1'b0};
      8'd59: microcode = '{OP_ALU, SEL_V, SHIFT_0, 1'b0, 1'b1};
      8'd60: microcode = '{OP_ALU, SEL_SV, SHIFT_0, 1'b0, 1'b0};
      8'd61: microcode = '{OP_ST, SEL_SV, SHIFT_0, 1'b0, 1'b0};
      8'd62: microcode = '{OP_NEXT, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd63: microcode = '{OP_CHKN, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd64: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd65: microcode = '{OP_LY, SEL_SR, SHIFT_0, 1'b0, 1'b0};
      8'd66: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd67: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b0, 1'b1};
      8'd68: microcode = '{OP_LX, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd69: microcode = '{OP_LY, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd70: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd71: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b1, 1'b0};
      8'd72: microcode = '{OP_LX, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd73: microcode = '{OP_LY, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd74: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd75: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b1, 1'b0};
      8'd76: microcode = '{OP_SCAN, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd77: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd78: microcode = '{OP_LY, SEL_SRQ, SHIFT_0, 1'b0, 1'b0};
      8'd79: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd80: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b0, 1'b1};
      8'd81: microcode = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd82: microcode = '{OP_LY, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd83: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd84: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd85: microcode = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd86: microcode = '{OP_LY, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd87: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd88: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd89: microcode = '{OP_SCAN, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd90: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd91: microcode = '{OP_LY, SEL_SRQQ, SHIFT_0, 1'b0, 1'b0};
      8'd92: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd93: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd94: microcode = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd95: microcode = '{OP_LY, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd96: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd97: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b0};
      8'd98: microcode = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd99: microcode = '{OP_LY, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd100: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd101: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b0};
      8'd102: microcode = '{OP_SCAN, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd103: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd104: microcode = '{OP_LY, SEL_SP, SHIFT_0, 1'b0, 1'b0};
      8'd105: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd106: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b0, 1'b1};
      8'd107: microcode = '{OP_LX, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd108: microcode = '{OP_LY, SEL_SU, SHIFT_0, 1'b0, 1'b0};
      8'd109: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd110: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b1, 1'b0};
      8'd111: microcode = '{OP_LX, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd112: microcode = '{OP_LY, SEL_SV, SHIFT_0, 1'b0, 1'b0};
      8'd113: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd114: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b1, 1'b0};
      8'd115: microcode = '{OP_SCAN, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd116: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd117: microcode = '{OP_LY, SEL_SPQ, SHIFT_0, 1'b0, 1'b0};
      8'd118: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd119: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b0, 1'b1};
      8'd120: microcode = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd121: microcode = '{OP_LY, SEL_SU, SHIFT_0, 1'b0, 1'b0};
      8'd122: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd123: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd124: microcode = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd125: microcode = '{OP_LY, SEL_SV, SHIFT_0, 1'b0, 1'b0};
      8'd126: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd127: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd128: microcode = '{OP_SCAN, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd129: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd130: microcode = '{OP_LY, SEL_SR, SHIFT_0, 1'b0, 1'b0};
      8'd131: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd132: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b0, 1'b1};
      8'd133: microcode = '{OP_LX, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd134: microcode = '{OP_LY, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd135: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd136: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b1, 1'b0};
      8'd137: microcode = '{OP_LX, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd138: microcode = '{OP_LY, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd139: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd140: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b1, 1'b0};
      8'd141: microcode = '{OP_SCALE, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd142: microcode = '{OP_ST, SEL_W0, SHIFT_0, 1'b0, 1'b0};
      8'd143: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd144: microcode = '{OP_LY, SEL_SRQ, SHIFT_0, 1'b0, 1'b0};
      8'd145: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd146: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b0, 1'b1};
      8'd147: microcode = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd148: microcode = '{OP_LY, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd149: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd150: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd151: microcode = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd152: microcode = '{OP_LY, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd153: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd154: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd155: microcode = '{OP_SCALE, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd156: microcode = '{OP_ST, SEL_W1, SHIFT_0, 1'b0, 1'b0};
      8'd157: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd158: microcode = '{OP_LY, SEL_SRQQ, SHIFT_0, 1'b0, 1'b0};
      8'd159: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd160: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd161: microcode = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd162: microcode = '{OP_LY, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd163: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd164: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b0};
      8'd165: microcode = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd166: microcode = '{OP_LY, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd167: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd168: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b0};
      8'd169: microcode = '{OP_SCALE, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd170: microcode = '{OP_ST, SEL_W2, SHIFT_0, 1'b0, 1'b0};
      8'd171: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd172: microcode = '{OP_LY, SEL_SP, SHIFT_0, 1'b0, 1'b0};
      8'd173: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd174: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b0, 1'b1};
      8'd175: microcode = '{OP_LX, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd176: microcode = '{OP_LY, SEL_SU, SHIFT_0, 1'b0, 1'b0};
      8'd177: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd178: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b1, 1'b0};
      8'd179: microcode = '{OP_LX, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd180: microcode = '{OP_LY, SEL_SV, SHIFT_0, 1'b0, 1'b0};
      8'd181: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd182: microcode = '{OP_ALU, SEL_P, SHIFT_32, 1'b1, 1'b0};
      8'd183: microcode = '{OP_SCALE, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd184: microcode = '{OP_ST, SEL_W3, SHIFT_0, 1'b0, 1'b0};
      8'd185: microcode = '{OP_LX, SEL_N, SHIFT_0, 1'b0, 1'b0};
      8'd186: microcode = '{OP_LY, SEL_SPQ, SHIFT_0, 1'b0, 1'b0};
      8'd187: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd188: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b0, 1'b1};
      8'd189: microcode = '{OP_LX, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd190: microcode = '{OP_LY, SEL_SU, SHIFT_0, 1'b0, 1'b0};
      8'd191: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd192: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd193: microcode = '{OP_LX, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd194: microcode = '{OP_LY, SEL_SV, SHIFT_0, 1'b0, 1'b0};
      8'd195: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd196: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd197: microcode = '{OP_SCALE, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd198: microcode = '{OP_ST, SEL_W4, SHIFT_0, 1'b0, 1'b0};
      8'd199: microcode = '{OP_LX, SEL_W1, SHIFT_0, 1'b0, 1'b0};
      8'd200: microcode = '{OP_LY, SEL_W1, SHIFT_0, 1'b0, 1'b0};
      8'd201: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd202: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b1};
      8'd203: microcode = '{OP_LX, SEL_W0, SHIFT_0, 1'b0, 1'b0};
      8'd204: microcode = '{OP_LY, SEL_W2, SHIFT_0, 1'b0, 1'b0};
      8'd205: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd206: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b0};
      8'd207: microcode = '{OP_ST, SEL_E0, SHIFT_0, 1'b0, 1'b0};
      8'd208: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd209: microcode = '{OP_DSH, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd210: microcode = '{OP_ALU, SEL_E0, SHIFT_0, 1'b1, 1'b0};
      8'd211: microcode = '{OP_CHKD, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd212: microcode = '{OP_LX, SEL_W3, SHIFT_0, 1'b0, 1'b0};
      8'd213: microcode = '{OP_LY, SEL_W2, SHIFT_0, 1'b0, 1'b0};
      8'd214: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd215: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd216: microcode = '{OP_LX, SEL_W4, SHIFT_0, 1'b0, 1'b0};
      8'd217: microcode = '{OP_LY, SEL_W1, SHIFT_0, 1'b0, 1'b0};
      8'd218: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd219: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b0};
      8'd220: microcode = '{OP_ABS, SEL_ACC, SHIFT_0, 1'b0, 1'b1};
      8'd221: microcode = '{OP_DIV, SEL_A, SHIFT_0, 1'b0, 1'b0};
      8'd222: microcode = '{OP_LX, SEL_W4, SHIFT_0, 1'b0, 1'b0};
      8'd223: microcode = '{OP_LY, SEL_W0, SHIFT_0, 1'b0, 1'b0};
      8'd224: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd225: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b0, 1'b1};
      8'd226: microcode = '{OP_LX, SEL_W3, SHIFT_0, 1'b0, 1'b0};
      8'd227: microcode = '{OP_LY, SEL_W1, SHIFT_0, 1'b0, 1'b0};
      8'd228: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd229: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b0};
      8'd230: microcode = '{OP_ABS, SEL_ACC, SHIFT_0, 1'b0, 1'b1};
      8'd231: microcode = '{OP_DIV, SEL_K, SHIFT_0, 1'b0, 1'b0};
      8'd232: microcode = '{OP_ALU, SEL_SU, SHIFT_40, 1'b0, 1'b1};
      8'd233: microcode = '{OP_LX, SEL_A, SHIFT_0, 1'b0, 1'b0};
      8'd234: microcode = '{OP_LY, SEL_SX, SHIFT_0, 1'b0, 1'b0};
      8'd235: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd236: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd237: microcode = '{OP_LX, SEL_K, SHIFT_0, 1'b0, 1'b0};
      8'd238: microcode = '{OP_LY, SEL_SXQ, SHIFT_0, 1'b0, 1'b0};
      8'd239: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd240: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b0};
      8'd241: microcode = '{OP_ABS, SEL_ACC, SHIFT_0, 1'b0, 1'b1};
      8'd242: microcode = '{OP_DIV, SEL_TX, SHIFT_0, 1'b0, 1'b0};
      8'd243: microcode = '{OP_ALU, SEL_SV, SHIFT_40, 1'b0, 1'b1};
      8'd244: microcode = '{OP_LX, SEL_A, SHIFT_0, 1'b0, 1'b0};
      8'd245: microcode = '{OP_LY, SEL_SY, SHIFT_0, 1'b0, 1'b0};
      8'd246: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd247: microcode = '{OP_ALU, SEL_P, SHIFT_16, 1'b1, 1'b0};
      8'd248: microcode = '{OP_LX, SEL_K, SHIFT_0, 1'b0, 1'b0};
      8'd249: microcode = '{OP_LY, SEL_SYQ, SHIFT_0, 1'b0, 1'b0};
      8'd250: microcode = '{OP_MUL, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      8'd251: microcode = '{OP_ALU, SEL_P, SHIFT_0, 1'b1, 1'b0};
      8'd252: microcode = '{OP_ABS, SEL_ACC, SHIFT_0, 1'b0, 1'b1};
      8'd253: microcode = '{OP_DIV, SEL_TY, SHIFT_0, 1'b0, 1'b0};
      8'd254: microcode = '{OP_END, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
      default: microcode = '{OP_END, SEL_NONE, SHIFT_0, 1'b0, 1'b0};
    endcase
  endfunction

  // parallel-prefix add
  function automatic logic [39:0] add_prefix(input logic [38:0] a, input logic [38:0] b, input logic carry_in);
    logic [38:0] generate_bits;
    logic [38:0] propagate_bits;
    logic [38:0] half_sum;
    half_sum = a ^ b;
    propagate_bits = half_sum;
    generate_bits = a & b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 39; distance = distance * 2)
      for (int i = 38; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
    add_prefix = {generate_bits[38], half_sum ^ {generate_bits[37:0], carry_in}};
  endfunction

  state_t      state;
  logic [7:0]  pc;
  logic [7:0]  pc_next;
  logic [6:0]  count;
  step_t       step;
  logic [30:0] pick;
  logic [20:10] sum_pick;
  logic [14:0] op_hot;
  logic [3:0]  shift_hot;
  logic [30:0] source;
  step_t       step_following;
  logic [30:0] pick_following;
  step_t       step_next;
  logic [30:0] pick_next;
  logic        empty_next;
  logic        multiply_last;
  logic [6:0]  length;
  logic        step_end;
  logic        running;
  logic        accept;
  logic        last;
  logic        empty;
  logic [7:0]  valid_count;

  // point, relative to the optical center
  // The matcher's vectors are in whole pixel pairs, so they arrive without bit 0.
  logic signed [13:0] coord_x;
  logic signed [13:0] coord_y;
  logic signed [7:1]  vector_x;
  logic signed [7:1]  vector_y;
  logic        [15:0] radius_q;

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

  // scaled 2x2 system and its determinant
  logic signed [30:0] reduced [5];
  logic signed [63:0] determinant;
  logic        [5:0]  scale;

  // results
  logic signed [21:0] param_a;
  logic signed [21:0] param_k;
  logic signed [24:0] param_tx;
  logic signed [24:0] param_ty;

  // datapath
  logic signed [74:0] operand;
  logic signed [74:0] product;
  logic signed [64:0] multiplier;
  logic signed [74:0] addend;
  logic signed [74:0] base;
  logic signed [74:0] accumulator;
  logic               carry;
  logic        [38:0] sum_low;
  logic        [38:0] sum_high;
  logic        [74:0] addend_q;
  logic               invert_q;
  logic               invert;
  logic               negative;
  logic               fits;
  logic               shift_right;
  logic               data_enable;
  logic               divide_enable;
  logic               data_clk;
  logic               divide_clk;

  always_comb begin
    case (step.op)
      OP_MUL:   length = 7'd65;
      OP_ALU:   length = 7'd3;
      OP_ABS:   length = 7'd3;
      OP_QSH:   length = 7'd30;
      OP_SCAN:  length = 7'd44;
      OP_SCALE: length = 7'd44;
      OP_DSH:   length = 7'd15;
      OP_DIV:   length = 7'd28;
      default:  length = 7'd1;
    endcase
  end

  assign running = state == RUN;
  assign step_end = count == length - 7'd1;
  assign pt_ready = state == WAIT;
  assign accept = pt_valid & pt_ready;

  // clock gates
  assign data_enable = running || accept;
  assign divide_enable = running && op_hot[OP_DIV];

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
  logic [23:0] half;
  logic        round_up;
  logic        shift_quotient;
  logic        above_shift_limit;
  logic        above_scale_limit;
  logic        out_of_range;
  logic [24:0] magnitude;

  // The rounded quotient is half + round_up, compared with the limits 2^23 and 2^20 without an adder. Its
  // negation is ~half + !round_up, so one incrementer serves both signs.
  assign half = quotient[24:1];
  assign round_up = quotient[0];
  assign shift_quotient = pick[SEL_TX] || pick[SEL_TY];
  assign above_shift_limit = half[23] && (|half[22:0] || round_up);
  assign above_scale_limit = |half[23:21] || (half[20] && (|half[19:0] || round_up));
  assign out_of_range = overflow || (shift_quotient ? above_shift_limit : above_scale_limit);
  assign magnitude = ({1'b0, half} ^ {25{negative}}) + 25'(round_up ^ negative);

  // next microinstruction, decoded a cycle ahead
  // The following word is read from pc alone, so the handshake only picks among ready words.
  assign step_following = microcode(pc + 8'd1);
  assign pick_following = 31'd1 << step_following.select;

  always_comb begin
    pc_next = pc;
    step_next = step;
    pick_next = pick;
    if (start || (state == WAIT && accept && pt_ok)) begin
      pc_next = '0;
      step_next = microcode(8'd0);
      pick_next = 31'd1 << microcode(8'd0).select;
    end else if ((state == WAIT && accept && pt_last) || (running && op_hot[OP_NEXT] && last)) begin
      pc_next = SOLVE_PC;
      step_next = microcode(SOLVE_PC);
      pick_next = 31'd1 << microcode(SOLVE_PC).select;
    end else if (running && step_end) begin
      pc_next = pc + 8'd1;
      step_next = step_following;
      pick_next = pick_following;
    end
  end

  // sums read as zero until the first point is in
  assign empty_next = start || (empty && !(running && op_hot[OP_NEXT]));

  // The operand select equals the decoded one outside SUM_PICKS, so only the sum bits are held apart
  assign pick = {source[30:21], sum_pick, source[9:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc       <= '0;
      step     <= microcode(8'd0);
      sum_pick <= '0;
      source   <= 31'd1;
      op_hot    <= 15'd1 << OP_LX;
      shift_hot <= 4'd1 << SHIFT_0;
    end else begin
      pc       <= pc_next;
      step     <= step_next;
      sum_pick <= pick_next[20:10];
      op_hot    <= 15'd1 << step_next.op;
      shift_hot <= 4'd1 << step_next.shift;
      source   <= empty_next ? pick_next & ~SUM_PICKS : pick_next;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      count       <= '0;
      last        <= 1'b0;
      empty       <= 1'b1;
      valid_count <= '0;
      done        <= 1'b0;
      failed      <= 1'b0;
      reason      <= '0;
      multiply_last <= 1'b0;
    end else begin
      done <= 1'b0;
      multiply_last <= running && op_hot[OP_MUL] && count == 7'd63;
      if (start) begin
        state       <= WAIT;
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
            valid_count <= valid_count + 8'd1;
          end else if (pt_last) begin
            state <= RUN;
          end
        end
      end else if (running) begin
        count <= step_end ? '0 : count + 7'd1;
        case (step.op)
          OP_NEXT: begin
            empty <= 1'b0;
            if (!last)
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
    end else if (running && op_hot[OP_DIV] && step_end && !out_of_range) begin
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

  // operand bus
  always_comb begin
    operand = ({75{source[SEL_X]}} & 75'(coord_x))
            | ({75{source[SEL_Y]}} & 75'(coord_y))
            | ({75{source[SEL_U]}} & 75'($signed({vector_x, 1'b0})))
            | ({75{source[SEL_V]}} & 75'($signed({vector_y, 1'b0})))
            | ({75{source[SEL_Q]}} & 75'(radius_q))
            | ({75{source[SEL_N]}} & 75'(valid_count))
            | ({75{source[SEL_P]}} & product)
            | ({75{source[SEL_ACC]}} & accumulator)
            | ({75{source[SEL_MY]}} & 75'(multiplier))
            | ({75{source[SEL_SX]}} & 75'(sum_x))
            | ({75{source[SEL_SY]}} & 75'(sum_y))
            | ({75{source[SEL_SU]}} & 75'(sum_u))
            | ({75{source[SEL_SV]}} & 75'(sum_v))
            | ({75{source[SEL_SR]}} & 75'(sum_r))
            | ({75{source[SEL_SRQ]}} & 75'(sum_rq))
            | ({75{source[SEL_SRQQ]}} & 75'(sum_rqq))
            | ({75{source[SEL_SP]}} & 75'(sum_p))
            | ({75{source[SEL_SPQ]}} & 75'(sum_pq))
            | ({75{source[SEL_SXQ]}} & 75'(sum_xq))
            | ({75{source[SEL_SYQ]}} & 75'(sum_yq))
            | ({75{source[SEL_W0]}} & 75'(reduced[0]))
            | ({75{source[SEL_W1]}} & 75'(reduced[1]))
            | ({75{source[SEL_W2]}} & 75'(reduced[2]))
            | ({75{source[SEL_W3]}} & 75'(reduced[3]))
            | ({75{source[SEL_W4]}} & 75'(reduced[4]))
            | ({75{source[SEL_E0]}} & 75'(determinant))
            | ({75{source[SEL_A]}} & 75'(param_a))
            | ({75{source[SEL_K]}} & 75'(param_k));
  end

  // multiplier
  fba_fit_mul u_mul (
    .clk        (data_clk),
    .load_x     (running && op_hot[OP_LX]),
    .load_y     (running && op_hot[OP_LY]),
    .step       (running && op_hot[OP_MUL]),
    .last       (multiply_last),
    .operand    (operand),
    .product    (product),
    .multiplier (multiplier)
  );

  // adder: addend in the first cycle, low half in the second and high half in the third
  always_comb begin
    addend = ({75{shift_hot[SHIFT_0]}} & operand)
           | ({75{shift_hot[SHIFT_16]}} & (operand <<< 16))
           | ({75{shift_hot[SHIFT_32]}} & (operand <<< 32))
           | ({75{shift_hot[SHIFT_40]}} & (operand <<< 40));
    invert = step.subtract || (op_hot[OP_ABS] && accumulator[74]);
    if (invert)
      addend = ~addend;
    base = step.clear ? '0 : accumulator;
  end

  assign sum_low = add_prefix({1'b0, base[37:0]}, {1'b0, addend_q[37:0]}, invert_q);
  assign sum_high = add_prefix({2'b0, base[74:38]}, {2'b0, addend_q[74:38]}, carry);

  // arithmetic right shifts of the accumulator, one place a cycle
  assign fits = accumulator[74:30] == '0 || accumulator[74:30] == '1;

  assign shift_right = (op_hot[OP_QSH] && count < {2'b0, cfg.norm, 1'b0})
                     || (op_hot[OP_SCAN] && !fits)
                     || (op_hot[OP_SCALE] && count < {1'b0, scale})
                     || (op_hot[OP_DSH] && count < 7'(cfg.det_shift));

  always_ff @(posedge data_clk) begin
    if (running && (op_hot[OP_ALU] || op_hot[OP_ABS])) begin
      if (count[1:0] == 2'd0) begin
        addend_q <= addend;
        invert_q <= invert;
      end else if (count[1:0] == 2'd1) begin
        {carry, accumulator[37:0]} <= sum_low;
      end else begin
        accumulator[74:38] <= sum_high[36:0];
      end
    end else if (running && shift_right) begin
      accumulator <= accumulator >>> 1;
    end
    if (running && op_hot[OP_ABS] && count == 7'd0)
      negative <= accumulator[74];
    if (running && op_hot[OP_CHKN])
      scale <= '0;
    else if (running && op_hot[OP_SCAN] && !fits && count >= {1'b0, scale})
      scale <= 6'(count + 7'd1);
  end

  // point registers
  always_ff @(posedge data_clk) begin
    if (accept) begin
      coord_x  <= $signed({1'b0, pt_x}) - $signed({1'b0, cfg.center_x});
      coord_y  <= $signed({1'b0, pt_y}) - $signed({1'b0, cfg.center_y});
      vector_x <= pt_vx;
      vector_y <= pt_vy;
    end
  end

  // stores; the radius is clamped just below the norm circle
  always_ff @(posedge data_clk) begin
    if (running && op_hot[OP_ST]) begin
      if (pick[SEL_Q])
        radius_q <= |accumulator[74:16] ? 16'hFFFF : accumulator[15:0];
      if (pick[SEL_SX])
        sum_x <= accumulator[21:0];
      if (pick[SEL_SY])
        sum_y <= accumulator[21:0];
      if (pick[SEL_SU])
        sum_u <= accumulator[15:0];
      if (pick[SEL_SV])
        sum_v <= accumulator[15:0];
      if (pick[SEL_SR])
        sum_r <= accumulator[33:0];
      if (pick[SEL_SRQ])
        sum_rq <= accumulator[49:0];
      if (pick[SEL_SRQQ])
        sum_rqq <= accumulator[64:0];
      if (pick[SEL_SP])
        sum_p <= accumulator[28:0];
      if (pick[SEL_SPQ])
        sum_pq <= accumulator[44:0];
      if (pick[SEL_SXQ])
        sum_xq <= accumulator[36:0];
      if (pick[SEL_SYQ])
        sum_yq <= accumulator[36:0];
      for (int i = 0; i < 5; i++)
        if (pick[SEL_W0 + 5'(i)])
          reduced[i] <= accumulator[30:0];
      if (pick[SEL_E0])
        determinant <= accumulator[63:0];
    end
  end

  // divider
  fba_fit_div u_div (
    .clk            (divide_clk),
    .load           (count == 7'd0),
    .check          (count == 7'd1),
    .step           (count != 7'd27),
    .remainder_init (shift_quotient ? 64'(accumulator[63:48]) : accumulator[63:0]),
    .dividend_low   (shift_quotient ? accumulator[47:23] : 25'd0),
    .divisor        (shift_quotient ? 64'(valid_count) : determinant),
    .overflow       (overflow),
    .quotient       (quotient)
  );

endmodule
