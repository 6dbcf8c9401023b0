// Fitter bench: replays the model's cases and compares every result
module tb_fit;
  import fba_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  fba_cfg_t    cfg;
  logic        start = 1'b0;
  logic        pt_valid = 1'b0;
  logic        pt_ready;
  logic        pt_ok = 1'b0;
  logic        pt_last = 1'b0;
  logic [12:0] pt_x = '0;
  logic [12:0] pt_y = '0;
  logic [7:1]  pt_vx = '0;
  logic [7:1]  pt_vy = '0;
  logic        done;
  fba_model_t  model;
  logic        failed;
  logic [1:0]  reason;
  logic [7:0]  points;

  fba_fit dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .cfg      (cfg),
    .start    (start),
    .pt_valid (pt_valid),
    .pt_ready (pt_ready),
    .pt_ok    (pt_ok),
    .pt_last  (pt_last),
    .pt_x     (pt_x),
    .pt_y     (pt_y),
    .pt_vx    (pt_vx),
    .pt_vy    (pt_vy),
    .done     (done),
    .model    (model),
    .failed   (failed),
    .reason   (reason),
    .points   (points)
  );

  always #5 clk = ~clk;

  // cycle count from the last point's handshake to done
  int cycle = 0;
  int last_cycle = 0;
  int done_cycle = 0;
  int done_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pt_valid && pt_ready && pt_last)
      last_cycle <= cycle;
    if (done) begin
      done_cycle <= cycle;
      done_count <= done_count + 1;
    end
  end

  int file;
  int cases;
  int errors = 0;
  int seed = 1;
  int pt_count;
  int px [256];
  int py [256];
  int pvx [256];
  int pvy [256];
  int pok [256];
  int cx, cy, norm, min_points, det_shift;
  int exp_s, exp_k, exp_tx, exp_ty, exp_failed, exp_reason, exp_points, exp_cycles;

  task automatic send_points(input int count, input int gap_rate);
    for (int i = 0; i < count; i++) begin
      while ($urandom_range(99) < gap_rate) begin
        @(negedge clk);
      end
      pt_valid = 1'b1;
      pt_ok    = pok[i][0];
      pt_last  = i == pt_count - 1;
      pt_x     = 13'(px[i]);
      pt_y     = 13'(py[i]);
      pt_vx    = 7'(pvx[i] >> 1);
      pt_vy    = 7'(pvy[i] >> 1);
      @(posedge clk);
      while (!pt_ready) @(posedge clk);
      @(negedge clk);
      pt_valid = 1'b0;
      pt_x     = 'x;
      pt_vx    = 'x;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  initial begin
    string path;
    int got_done;
    if (!$value$plusargs("cases=%s", path))
      path = "cases.txt";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cfg = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%d", cases));

    for (int c = 0; c < cases; c++) begin
      void'($fscanf(file, "%d %d %d %d %d %d", cx, cy, norm, min_points, det_shift, pt_count));
      for (int i = 0; i < pt_count; i++) begin
        void'($fscanf(file, "%d %d %d %d %d", px[i], py[i], pvx[i], pvy[i], pok[i]));
        // the port takes the matcher's even vectors only
        if (pvx[i] % 2 != 0 || pvy[i] % 2 != 0) begin
          errors++;
          $display("FAIL case %0d: point %0d has an odd vector", c, i);
        end
      end
      void'($fscanf(file, "%d %d %d %d %d %d %d %d", exp_s, exp_k, exp_tx, exp_ty,
                    exp_failed, exp_reason, exp_points, exp_cycles));

      cfg.center_x   = 13'(cx);
      cfg.center_y   = 13'(cy);
      cfg.norm       = 4'(norm);
      cfg.min_points = 8'(min_points);
      cfg.det_shift  = 4'(det_shift);

      // an abandoned fit first, to check that start clears everything
      if (c % 5 == 2 && pt_count > 1) begin
        pulse_start();
        send_points(pt_count / 2, 0);
        repeat ($urandom_range(300)) @(negedge clk);
      end
      // a reset in the middle of a fit
      if (c % 7 == 3 && pt_count > 1) begin
        pulse_start();
        send_points(pt_count / 2, 0);
        repeat ($urandom_range(400)) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end

      pulse_start();
      got_done = done_count;
      send_points(pt_count, c % 3 == 0 ? 0 : 30);
      while (done_count == got_done) @(posedge clk);
      @(negedge clk);

      if (model.s !== 32'(exp_s) || model.k !== 32'(exp_k) || model.tx !== 32'(exp_tx) ||
          model.ty !== 32'(exp_ty) || failed !== exp_failed[0] || reason !== 2'(exp_reason) ||
          points !== 8'(exp_points) || done_cycle - last_cycle != exp_cycles) begin
        errors++;
        $display("FAIL case %0d: got s %h k %h tx %h ty %h failed %b reason %0d points %0d cycles %0d",
                 c, model.s, model.k, model.tx, model.ty, failed, reason, points, done_cycle - last_cycle);
        $display("          expected s %h k %h tx %h ty %h failed %0d reason %0d points %0d cycles %0d",
                 32'(exp_s), 32'(exp_k), 32'(exp_tx), 32'(exp_ty), exp_failed, exp_reason, exp_points, exp_cycles);
      end
      if (done_count != got_done + 1) begin
        errors++;
        $display("FAIL case %0d: done pulsed %0d times", c, done_count - got_done);
      end
    end

    if (errors == 0)
      $display("PASS %0d cases", cases);
    else
      $display("FAIL %0d of %0d cases", errors, cases);
    $finish;
  end

endmodule
