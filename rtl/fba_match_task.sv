// Search order of the matcher: C0, C1, F0, C2, F1, ... C(n-1), F(n-2), F(n-1)
module fba_match_task
  import fba_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  fba_cfg_t    cfg,
  input  logic [4:0]  last_x,
  input  logic [3:0]  last_y,
  input  logic        restart,
  input  logic        advance,
  output logic [8:0]  index,
  output logic        fine,
  output logic        last,
  output logic        done,
  output logic        parity,
  output logic [13:0] bx,
  output logic [13:0] by
);

  logic [4:0] coarse_x;
  logic [3:0] coarse_y;
  logic       coarse_left;
  logic [4:0] fine_x;
  logic [3:0] fine_y;
  logic       fine_parity;
  logic       coarse_parity;
  logic       coarse_end;
  logic       fine_end;
  logic [13:0] coarse_bx;
  logic [13:0] coarse_by;
  logic [13:0] fine_bx;
  logic [13:0] fine_by;

  // task kind, kept in a register because it selects the block origin for the fetch addresses
  logic coarse_left_next;

  assign coarse_left_next = coarse_left & ~(~fine & coarse_end);
  assign coarse_end = (coarse_x == last_x) & (coarse_y == last_y);
  assign fine_end = (fine_x == last_x) & (fine_y == last_y);
  assign last = fine & fine_end;
  assign parity = fine ? fine_parity : coarse_parity;

  // iterators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
      fine <= 1'b0;
      done <= 1'b0;
      coarse_x <= '0;
      coarse_y <= '0;
      coarse_left <= 1'b1;
      coarse_parity <= 1'b0;
      fine_x <= '0;
      fine_y <= '0;
      fine_parity <= 1'b0;
    end else if (restart) begin
      index <= '0;
      fine <= 1'b0;
      done <= 1'b0;
      coarse_x <= '0;
      coarse_y <= '0;
      coarse_left <= 1'b1;
      coarse_parity <= 1'b0;
      fine_x <= '0;
      fine_y <= '0;
      fine_parity <= 1'b0;
    end else if (advance && !done) begin
      index <= index + 9'd1;
      fine <= (index != 9'h1ff) & (index[0] | ~coarse_left_next);
      if (last)
        done <= 1'b1;
      if (fine) begin
        fine_parity <= ~fine_parity;
        if (fine_x == last_x) begin
          fine_x <= '0;
          fine_y <= fine_y + 4'd1;
        end else begin
          fine_x <= fine_x + 5'd1;
        end
      end else begin
        coarse_parity <= ~coarse_parity;
        coarse_left <= coarse_left_next;
        if (coarse_x == last_x) begin
          coarse_x <= '0;
          coarse_y <= coarse_y + 4'd1;
        end else begin
          coarse_x <= coarse_x + 5'd1;
        end
      end
    end
  end

  // block origins in L2, stepped with the iterators
  always_ff @(posedge clk) begin
    if (restart) begin
      coarse_bx <= 14'(cfg.grid_origin_x);
      coarse_by <= 14'(cfg.grid_origin_y);
      fine_bx <= 14'(cfg.grid_origin_x);
      fine_by <= 14'(cfg.grid_origin_y);
    end else if (advance && !done) begin
      if (fine) begin
        if (fine_x == last_x) begin
          fine_bx <= 14'(cfg.grid_origin_x);
          fine_by <= fine_by + 14'(cfg.grid_step_y);
        end else begin
          fine_bx <= fine_bx + 14'(cfg.grid_step_x);
        end
      end else begin
        if (coarse_x == last_x) begin
          coarse_bx <= 14'(cfg.grid_origin_x);
          coarse_by <= coarse_by + 14'(cfg.grid_step_y);
        end else begin
          coarse_bx <= coarse_bx + 14'(cfg.grid_step_x);
        end
      end
    end
  end

  assign bx = fine ? fine_bx : coarse_bx;
  assign by = fine ? fine_by : coarse_by;

endmodule
