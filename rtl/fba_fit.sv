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
  assign pt_ready = 1'b1;
  assign done = 1'b0;
  assign model = '0;
  assign failed = 1'b0;
  assign reason = '0;
  assign points = '0;
endmodule
