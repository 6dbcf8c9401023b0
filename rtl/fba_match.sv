// For every grid point the block matcher finds the offset of the reference block with the least SAD, by a coarse
// search on L2 and a fine search on L1. Window loads and searches alternate between the two window banks in the
// order C0, C1, F0, C2, F1, ..., so that every window is loaded while the previous task is searched, and the
// reference blocks go ahead into a ring of six in the reference store. While matching is idle, the window banks
// serve as the pyramid's input FIFO.
module fba_match
  import fba_pkg::*;
#(
  parameter int CANDIDATES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  fba_cfg_t     cfg,
  input  logic         start,
  output logic         done,
  input  logic         fifo_mode,
  input  logic         fifo_in_valid,
  output logic         fifo_in_ready,
  input  logic [255:0] fifo_in_data,
  output logic         fifo_out_valid,
  input  logic         fifo_out_ready,
  output logic [255:0] fifo_out_data,
  output logic         win_req_valid,
  input  logic         win_req_ready,
  output logic [31:0]  win_req_addr,
  output logic [4:0]   win_req_beats,
  input  logic         win_data_valid,
  output logic         win_data_ready,
  output logic         ref_req_valid,
  input  logic         ref_req_ready,
  output logic [31:0]  ref_req_addr,
  output logic [4:0]   ref_req_beats,
  input  logic         ref_data_valid,
  output logic         ref_data_ready,
  input  logic [255:0] rd_data,
  input  logic         rd_data_last,
  output logic         pt_valid,
  input  logic         pt_ready,
  output logic         pt_ok,
  output logic         pt_last,
  output logic [12:0]  pt_x,
  output logic [12:0]  pt_y,
  output logic [7:1]   pt_vx,
  output logic [7:1]   pt_vy
);

  // plane sizes
  logic [12:0] width_l1;
  logic [12:0] height_l1;
  logic [12:0] width_l2;
  logic [12:0] height_l2;

  assign width_l1 = {1'b0, cfg.width[12:1]};
  assign height_l1 = {1'b0, cfg.height[12:1]};
  assign width_l2 = {2'b00, cfg.width[12:2]};
  assign height_l2 = {2'b00, cfg.height[12:2]};

  // matching runs from start to the last point
  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (pt_valid && pt_ready && pt_last)
      active <= 1'b0;
  end

  // task progress counters
  logic [8:0] searches_done;
  logic [8:0] copies_done;
  logic [8:0] blocks_done;
  logic       search_finished;
  logic       copy_done;
  logic       block_done;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      searches_done <= '0;
      copies_done <= '0;
      blocks_done <= '0;
    end else begin
      if (search_finished)
        searches_done <= searches_done + 9'd1;
      if (copy_done)
        copies_done <= copies_done + 9'd1;
      if (block_done)
        blocks_done <= blocks_done + 9'd1;
    end
  end

  // last grid column and row for the three task iterators, taken at start to keep the grid size off their paths
  logic [4:0] last_x;
  logic [3:0] last_y;

  always_ff @(posedge clk) begin
    if (start) begin
      last_x <= cfg.grid_count_x - 5'd1;
      last_y <= cfg.grid_count_y - 4'd1;
    end
  end

  // window loads
  logic [8:0]         window_index;
  logic               window_fine;
  logic               window_parity;
  logic               window_done;
  logic [13:0]        window_bx;
  logic [13:0]        window_by;
  logic               window_advance;
  logic               window_loading;
  logic               window_start;
  logic               window_busy;
  logic [5:0]         window_rows;
  logic [1:0][6:0]    window_dx;
  logic [1:0][6:0]    window_dy;
  logic signed [15:0] window_left;
  logic signed [15:0] window_top;
  logic               window_word_valid;
  logic               window_word_ready;
  logic [119:0]       window_word;
  logic [5:0]         window_word_row;
  logic [2:0]         window_word_index;
  logic               window_row_end;

  fba_match_task u_window_task (
    .clk     (clk),
    .rst_n   (rst_n),
    .cfg     (cfg),
    .last_x  (last_x),
    .last_y  (last_y),
    .restart (start),
    .advance (window_advance),
    .index   (window_index),
    .fine    (window_fine),
    .last    (),
    .done    (window_done),
    .parity  (window_parity),
    .bx      (window_bx),
    .by      (window_by)
  );

  // A window bank is loaded once the search two tasks back has finished with it. With a single grid point the
  // fine window follows its own coarse search directly, so it also waits for that search's vector.
  assign window_start = active & ~window_loading & ~window_done
                        & (window_index <= searches_done + {8'd0, ~(window_fine && window_index == 9'd1)});
  assign window_advance = window_loading & ~window_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      window_loading <= 1'b0;
    else if (window_start)
      window_loading <= 1'b1;
    else if (window_advance)
      window_loading <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (window_start)
      window_rows <= '0;
    else if (window_word_valid && window_word_ready && window_row_end)
      window_rows <= window_rows + 6'd1;
  end

  // coarse window at (bx - 16, by - 16), fine window at (2 bx + 8 + 2 cv - 4)
  assign window_left = window_fine ? 16'(signed'({1'b0, window_bx, 1'b0}) + 16'(signed'(window_dx[window_parity])))
                                   : 16'(signed'({2'b00, window_bx}) - 16'sd16);
  assign window_top = window_fine ? 16'(signed'({1'b0, window_by, 1'b0}) + 16'(signed'(window_dy[window_parity])))
                                  : 16'(signed'({2'b00, window_by}) - 16'sd16);

  fba_match_fetch #(.WORD(12), .COARSE_ROWS(47), .COARSE_WORDS(4), .FINE_ROWS(24), .FINE_WORDS(2)) u_window_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (window_start),
    .busy         (window_busy),
    .base         (window_fine ? cfg.cap_l1_base : cfg.cap_l2_base),
    .stride       (window_fine ? cfg.stride_l1 : cfg.stride_l2),
    .width        (window_fine ? width_l1 : width_l2),
    .height       (window_fine ? height_l1 : height_l2),
    .left         (window_left),
    .top          (window_top),
    .fine         (window_fine),
    .req_valid    (win_req_valid),
    .req_ready    (win_req_ready),
    .req_addr     (win_req_addr),
    .req_beats    (win_req_beats),
    .data_valid   (win_data_valid),
    .data_ready   (win_data_ready),
    .rd_data      (rd_data),
    .word_valid   (window_word_valid),
    .word_ready   (window_word_ready),
    .word_data    (window_word),
    .word_row     (window_word_row),
    .word_index   (window_word_index),
    .word_row_end (window_row_end)
  );

  // reference block loads
  logic [8:0]         block_index;
  logic               block_fine;
  logic               block_done_all;
  logic [13:0]        block_bx;
  logic [13:0]        block_by;
  logic               block_advance;
  logic               block_loading;
  logic               block_start;
  logic               block_busy;
  logic               block_row_valid;
  logic               block_row_ready;
  logic [159:0]       block_row;
  logic               store_write_valid;
  logic               store_write_ready;
  logic [7:0]         store_write_addr;
  logic [63:0]        store_write_data;

  fba_match_task u_block_task (
    .clk     (clk),
    .rst_n   (rst_n),
    .cfg     (cfg),
    .last_x  (last_x),
    .last_y  (last_y),
    .restart (start),
    .advance (block_advance),
    .index   (block_index),
    .fine    (block_fine),
    .last    (),
    .done    (block_done_all),
    .parity  (),
    .bx      (block_bx),
    .by      (block_by)
  );

  // The last word of a block also holds the first samples of the next slot, so a block is loaded only once the
  // block five back, which owns that slot, has been copied out.
  assign block_start = active & ~block_loading & ~block_done_all & (block_index <= copies_done + 9'd4);
  assign block_advance = block_loading & ~block_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      block_loading <= 1'b0;
    else if (block_start)
      block_loading <= 1'b1;
    else if (block_advance)
      block_loading <= 1'b0;
  end

  fba_match_fetch #(.WORD(16), .COARSE_ROWS(16), .COARSE_WORDS(1), .FINE_ROWS(16), .FINE_WORDS(1)) u_block_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (block_start),
    .busy         (block_busy),
    .base         (block_fine ? cfg.ref_l1_base : cfg.ref_l2_base),
    .stride       (block_fine ? cfg.stride_l1 : cfg.stride_l2),
    .width        (block_fine ? width_l1 : width_l2),
    .height       (block_fine ? height_l1 : height_l2),
    .left         (block_fine ? 16'({1'b0, block_bx, 1'b0} + 16'd8) : {2'b00, block_bx}),
    .top          (block_fine ? 16'({1'b0, block_by, 1'b0} + 16'd8) : {2'b00, block_by}),
    .fine         (1'b0),
    .req_valid    (ref_req_valid),
    .req_ready    (ref_req_ready),
    .req_addr     (ref_req_addr),
    .req_beats    (ref_req_beats),
    .data_valid   (ref_data_valid),
    .data_ready   (ref_data_ready),
    .rd_data      (rd_data),
    .word_valid   (block_row_valid),
    .word_ready   (block_row_ready),
    .word_data    (block_row),
    .word_row     (),
    .word_index   (),
    .word_row_end ()
  );

  fba_match_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (start),
    .row_valid   (block_row_valid),
    .row_ready   (block_row_ready),
    .row_data    (block_row),
    .write_valid (store_write_valid),
    .write_ready (store_write_ready),
    .write_addr  (store_write_addr),
    .write_data  (store_write_data),
    .block_done  (block_done)
  );

  // searches
  logic [8:0]   search_index;
  logic         search_fine;
  logic         search_last;
  logic         search_done_all;
  logic         search_parity;
  logic [13:0]  search_bx;
  logic [13:0]  search_by;
  logic         search_advance;
  logic [5:0]   search_rows;
  logic         store_read;
  logic [7:0]   store_read_addr;
  logic [63:0]  store_rdata;
  logic         bank_read;
  logic [7:0]   bank_read_addr;
  logic [127:0] bank_rdata;
  logic [127:0] win0_rdata;
  logic [127:0] win1_rdata;

  fba_match_task u_search_task (
    .clk     (clk),
    .rst_n   (rst_n),
    .cfg     (cfg),
    .last_x  (last_x),
    .last_y  (last_y),
    .restart (start),
    .advance (search_advance),
    .index   (search_index),
    .fine    (search_fine),
    .last    (search_last),
    .done    (search_done_all),
    .parity  (search_parity),
    .bx      (search_bx),
    .by      (search_by)
  );

  // window rows that the current search may read
  always_comb begin
    if (window_index > search_index)
      search_rows = 6'd63;
    else if (window_index == search_index && window_loading)
      search_rows = window_rows;
    else
      search_rows = '0;
  end

  fba_match_engine #(.CANDIDATES(CANDIDATES)) u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (start),
    .sad_threshold (cfg.sad_threshold),
    .texture_min   (cfg.texture_min),
    .task_pending  (active & ~search_done_all),
    .task_index    (search_index),
    .task_fine     (search_fine),
    .task_last     (search_last),
    .task_parity   (search_parity),
    .task_x        (search_bx),
    .task_y        (search_by),
    .task_advance  (search_advance),
    .block_ready   (blocks_done > search_index),
    .window_rows   (search_rows),
    .store_read    (store_read),
    .store_addr    (store_read_addr),
    .store_data    (store_rdata),
    .copy_done     (copy_done),
    .bank_read     (bank_read),
    .bank_addr     (bank_read_addr),
    .bank_data     (bank_rdata),
    .finished      (search_finished),
    .window_dx     (window_dx),
    .window_dy     (window_dy),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_ok         (pt_ok),
    .pt_last       (pt_last),
    .pt_x          (pt_x),
    .pt_y          (pt_y),
    .pt_vx         (pt_vx),
    .pt_vy         (pt_vy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= pt_valid & pt_ready & pt_last;
  end

  // pyramid input FIFO, with the mode taken into a local register because it selects every bank input bit
  logic         fifo_on;
  logic         fifo_ce;
  logic         fifo_we;
  logic [7:0]   fifo_addr;
  logic [159:0] fifo_wdata;

  fba_match_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (fifo_on),
    .enable_next (fifo_mode),
    .in_valid   (fifo_in_valid),
    .in_ready   (fifo_in_ready),
    .in_data    (fifo_in_data),
    .out_valid  (fifo_out_valid),
    .out_ready  (fifo_out_ready),
    .out_data   (fifo_out_data),
    .bank_ce    (fifo_ce),
    .bank_we    (fifo_we),
    .bank_addr  (fifo_addr),
    .bank_wdata (fifo_wdata),
    .bank_rdata ({win1_rdata[79:0], win0_rdata[79:0]})
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_on <= 1'b0;
    else
      fifo_on <= fifo_mode;
  end

  // window bank ports, search reads ahead of load writes
  logic         search_bank;
  logic         read_bank;
  logic [1:0]   win_ce;
  logic [1:0]   win_we;
  logic [1:0][7:0]   win_addr;
  logic [1:0][127:0] win_wdata;

  assign search_bank = search_index[0];
  assign window_word_ready = ~(bank_read & (search_bank == window_index[0]));

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (fifo_on) begin
        win_ce[bank] = fifo_ce;
        win_we[bank] = fifo_we;
        win_addr[bank] = fifo_addr;
        win_wdata[bank] = {48'd0, fifo_wdata[bank*80 +: 80]};
      end else if (bank_read && search_bank == 1'(bank)) begin
        win_ce[bank] = 1'b1;
        win_we[bank] = 1'b0;
        win_addr[bank] = bank_read_addr;
        win_wdata[bank] = {8'd0, window_word};
      end else begin
        win_ce[bank] = window_word_valid & (window_index[0] == 1'(bank));
        win_we[bank] = 1'b1;
        win_addr[bank] = {window_word_row, window_word_index[1:0]};
        win_wdata[bank] = {8'd0, window_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read)
      read_bank <= search_bank;
  end

  assign bank_rdata = read_bank ? win1_rdata : win0_rdata;

  fba_sram_256x128 u_win0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (win_ce[0]),
    .we      (win_we[0]),
    .addr    (win_addr[0]),
    .wdata   (win_wdata[0]),
    .rdata   (win0_rdata)
  );

  fba_sram_256x128 u_win1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (win_ce[1]),
    .we      (win_we[1]),
    .addr    (win_addr[1]),
    .wdata   (win_wdata[1]),
    .rdata   (win1_rdata)
  );

  // reference store port, block copies ahead of load writes
  assign store_write_ready = ~store_read;

  fba_sram_256x64 u_ref (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (store_read | store_write_valid),
    .we      (~store_read),
    .addr    (store_read ? store_read_addr : store_write_addr),
    .wdata   (store_write_data),
    .rdata   (store_rdata)
  );

endmodule
