// Warp, pass 2: resamples the capture into the reference geometry in vertical strips of
// 128 output pixels, four luma pixels and on even rows their two chroma pairs a cycle.
// The coordinate generator serves both the planner (every eighth pixel of every row) and
// the refill (eight points per strip). Each tile bank takes the planner's read when
// there is one and a queued refill write otherwise.
module fba_warp
  import fba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  fba_model_t   model,
  input  logic         start,
  output logic         done,
  output logic [2:0]   written,
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [31:0]  rd_req_addr,
  output logic [4:0]   rd_req_beats,
  input  logic         rd_data_valid,
  output logic         rd_data_ready,
  input  logic [255:0] rd_data,
  input  logic         rd_data_last,
  output logic         luma_valid,
  input  logic         luma_ready,
  output logic [31:0]  luma_addr,
  output logic [255:0] luma_data,
  output logic [31:0]  luma_strb,
  output logic         luma_last,
  output logic         chroma_valid,
  input  logic         chroma_ready,
  output logic [31:0]  chroma_addr,
  output logic [255:0] chroma_data,
  output logic [31:0]  chroma_strb,
  output logic         chroma_last
);

  localparam int CREDITS = 5;

  // Reset copy
  // The reset port arrives late in the cycle and reaches every flop of the unit, so we pass
  // it through one flop of our own. The unit enters and leaves reset one cycle after the port.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // coordinate generator, planner first
  logic               plan_eval_valid;
  logic [12:0]        plan_eval_x;
  logic [12:0]        plan_eval_y;
  logic               fetch_eval_valid;
  logic [12:0]        fetch_eval_x;
  logic [12:0]        fetch_eval_y;
  logic               coord_valid;
  logic signed [23:0] coord_xs;
  logic signed [23:0] coord_ys;
  logic               coord_tag;

  fba_coord u_coord (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .cfg       (cfg),
    .model     (model),
    .in_valid  (plan_eval_valid || fetch_eval_valid),
    .in_x      (plan_eval_valid ? plan_eval_x : fetch_eval_x),
    .in_y      (plan_eval_valid ? plan_eval_y : fetch_eval_y),
    .in_tag    (!plan_eval_valid),
    .out_valid (coord_valid),
    .out_xs    (coord_xs),
    .out_ys    (coord_ys),
    .out_tag   (coord_tag)
  );

  // planner and refill
  logic               info_valid;
  logic [105:0]       info;
  logic               info_ready;
  logic [3:0][7:0]    ref_seq;
  logic [3:0][7:0]    done_seq;
  logic               primed;
  logic [3:0]         read_valid;
  logic [3:0][7:0]    read_addr;
  logic [3:0][2:0]    read_slot;
  logic [3:0]         write_valid;
  logic [3:0][7:0]    write_addr;
  logic [3:0][127:0]  write_data;
  logic               luma_credit;
  logic               chroma_credit;
  logic               group_valid;
  logic [150:0]       group;
  logic               finished;
  logic               fetch_idle;

  fba_warp_plan #(.CREDITS(CREDITS)) u_plan (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .start         (start),
    .eval_valid    (plan_eval_valid),
    .eval_x        (plan_eval_x),
    .eval_y        (plan_eval_y),
    .eval_grant    (plan_eval_valid),
    .result_valid  (coord_valid && !coord_tag),
    .result_xs     (coord_xs),
    .result_ys     (coord_ys),
    .info_valid    (info_valid),
    .info          (info),
    .info_ready    (info_ready),
    .ref_seq       (ref_seq),
    .done_seq      (done_seq),
    .primed        (primed),
    .read_valid    (read_valid),
    .read_addr     (read_addr),
    .read_slot     (read_slot),
    .luma_credit   (luma_credit),
    .chroma_credit (chroma_credit),
    .group_valid   (group_valid),
    .group         (group),
    .finished      (finished)
  );

  fba_warp_fetch u_fetch (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .start         (start),
    .finished      (finished),
    .idle          (fetch_idle),
    .eval_valid    (fetch_eval_valid),
    .eval_x        (fetch_eval_x),
    .eval_y        (fetch_eval_y),
    .eval_grant    (fetch_eval_valid && !plan_eval_valid),
    .result_valid  (coord_valid && coord_tag),
    .result_xs     (coord_xs),
    .result_ys     (coord_ys),
    .info_valid    (info_valid),
    .info          (info),
    .info_ready    (info_ready),
    .ref_seq       (ref_seq),
    .done_seq      (done_seq),
    .primed        (primed),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_beats  (rd_req_beats),
    .rd_data_valid (rd_data_valid),
    .rd_data_ready (rd_data_ready),
    .rd_data       (rd_data),
    .rd_data_last  (rd_data_last),
    .read_busy     (read_valid),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data)
  );

  // tile banks
  logic [3:0][127:0] bank_rdata;
  logic [3:0]        capture;
  logic [3:0][2:0]   capture_slot;

  always_ff @(posedge clk) begin
    if (!unit_rst_n)
      capture <= '0;
    else
      capture <= read_valid;
  end

  always_ff @(posedge clk) begin
    capture_slot <= read_slot;
  end

  fba_sram_256x128 u_tile00 (.clk(clk), .scan_en(scan_en), .ce(read_valid[0] || write_valid[0]), .we(!read_valid[0]),
                             .addr(read_valid[0] ? read_addr[0] : write_addr[0]), .wdata(write_data[0]), .rdata(bank_rdata[0]));
  fba_sram_256x128 u_tile01 (.clk(clk), .scan_en(scan_en), .ce(read_valid[1] || write_valid[1]), .we(!read_valid[1]),
                             .addr(read_valid[1] ? read_addr[1] : write_addr[1]), .wdata(write_data[1]), .rdata(bank_rdata[1]));
  fba_sram_256x128 u_tile10 (.clk(clk), .scan_en(scan_en), .ce(read_valid[2] || write_valid[2]), .we(!read_valid[2]),
                             .addr(read_valid[2] ? read_addr[2] : write_addr[2]), .wdata(write_data[2]), .rdata(bank_rdata[2]));
  fba_sram_256x128 u_tile11 (.clk(clk), .scan_en(scan_en), .ce(read_valid[3] || write_valid[3]), .we(!read_valid[3]),
                             .addr(read_valid[3] ? read_addr[3] : write_addr[3]), .wdata(write_data[3]), .rdata(bank_rdata[3]));

  // resampling
  logic            pixel_luma_valid;
  logic            pixel_chroma_valid;
  logic [4:0]      pixel_index;
  logic            pixel_last_group;
  logic            pixel_last_row;
  logic            pixel_last_pair_row;
  logic [3:0][9:0] pixel_luma;
  logic [3:0][9:0] pixel_chroma;
  logic            resample_busy;

  fba_warp_resample u_resample (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .capture           (capture),
    .capture_slot      (capture_slot),
    .rdata             (bank_rdata),
    .group_valid       (group_valid),
    .group             (group),
    .out_luma_valid    (pixel_luma_valid),
    .out_chroma_valid  (pixel_chroma_valid),
    .out_index         (pixel_index),
    .out_last_group    (pixel_last_group),
    .out_last_row      (pixel_last_row),
    .out_last_pair_row (pixel_last_pair_row),
    .out_luma          (pixel_luma),
    .out_chroma        (pixel_chroma),
    .busy              (resample_busy)
  );

  // output streams
  logic luma_idle;
  logic chroma_idle;

  fba_warp_pack #(.DEPTH(CREDITS)) u_pack_luma (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .base          (cfg.out_y_base),
    .stride        (cfg.stride_y),
    .in_valid      (pixel_luma_valid),
    .in_index      (pixel_index),
    .in_last_group (pixel_last_group),
    .in_last_row   (pixel_last_row),
    .in_data       (pixel_luma),
    .out_valid     (luma_valid),
    .out_ready     (luma_ready),
    .out_addr      (luma_addr),
    .out_data      (luma_data),
    .out_strb      (luma_strb),
    .out_last      (luma_last),
    .credit        (luma_credit),
    .idle          (luma_idle)
  );

  fba_warp_pack #(.DEPTH(CREDITS)) u_pack_chroma (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .base          (cfg.out_c_base),
    .stride        (cfg.stride_y),
    .in_valid      (pixel_chroma_valid),
    .in_index      (pixel_index),
    .in_last_group (pixel_last_group),
    .in_last_row   (pixel_last_pair_row),
    .in_data       (pixel_chroma),
    .out_valid     (chroma_valid),
    .out_ready     (chroma_ready),
    .out_addr      (chroma_addr),
    .out_data      (chroma_data),
    .out_strb      (chroma_strb),
    .out_last      (chroma_last),
    .credit        (chroma_credit),
    .idle          (chroma_idle)
  );

  assign written = pixel_luma_valid ? 3'd4 : 3'd0;

  // job end once the last beat has left both streams and every refill read is in
  logic active;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start)
        active <= 1'b1;
      else if (active && finished && fetch_idle && !resample_busy && luma_idle && chroma_idle) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
