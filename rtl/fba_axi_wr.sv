// AXI4 write master for the four write streams.
// Every stream fills its own buffer, and a burst is offered for AW only once it is
// complete. A fixed-priority arbiter issues AW with the stream number as AWID and
// queues the burst for the write channel, which sends the data of the bursts in AW
// order. B responses are counted, so idle rises only when every buffer is empty and
// every B is back.
module fba_axi_wr #(
  parameter int DEPTH_L1     = 4,
  parameter int DEPTH_L2     = 4,
  parameter int DEPTH_LUMA   = 8,
  parameter int DEPTH_CHROMA = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        wr_valid,
  output logic [3:0]        wr_ready,
  input  logic [3:0][31:0]  wr_addr,
  input  logic [3:0][255:0] wr_data,
  input  logic [3:0][31:0]  wr_strb,
  input  logic [3:0]        wr_last,
  output logic              idle,
  output logic              error,
  output logic [1:0]        m_axi_awid,
  output logic [31:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [255:0]      m_axi_wdata,
  output logic [31:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic [1:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);

  localparam int MAX_OUTSTANDING = 255;
  localparam int ORDER_DEPTH     = 4;

  // stream buffers
  logic [3:0]         burst_valid;
  logic [3:0][26:0]   burst_addr;
  logic [3:0][1:0]    burst_len;
  logic [3:0]         burst_pop;
  logic [3:0]         beat_take;
  logic [3:0][159:0]  beat_samples;
  logic [3:0][15:0]   beat_strobes;
  logic [3:0]         empty;

  fba_axi_wr_buf #(.DEPTH(DEPTH_L1), .GROUP_SAMPLES(2)) u_buf_l1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (wr_valid[0]),
    .in_ready    (wr_ready[0]),
    .in_addr     (wr_addr[0][31:5]),
    .in_data     (wr_data[0]),
    .in_strb     (wr_strb[0]),
    .in_last     (wr_last[0]),
    .burst_valid (burst_valid[0]),
    .burst_addr  (burst_addr[0]),
    .burst_len   (burst_len[0]),
    .burst_pop   (burst_pop[0]),
    .beat_take   (beat_take[0]),
    .beat_samples (beat_samples[0]),
    .beat_strobes (beat_strobes[0]),
    .empty       (empty[0])
  );

  fba_axi_wr_buf #(.DEPTH(DEPTH_L2), .GROUP_SAMPLES(1)) u_buf_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (wr_valid[1]),
    .in_ready    (wr_ready[1]),
    .in_addr     (wr_addr[1][31:5]),
    .in_data     (wr_data[1]),
    .in_strb     (wr_strb[1]),
    .in_last     (wr_last[1]),
    .burst_valid (burst_valid[1]),
    .burst_addr  (burst_addr[1]),
    .burst_len   (burst_len[1]),
    .burst_pop   (burst_pop[1]),
    .beat_take   (beat_take[1]),
    .beat_samples (beat_samples[1]),
    .beat_strobes (beat_strobes[1]),
    .empty       (empty[1])
  );

  fba_axi_wr_buf #(.DEPTH(DEPTH_LUMA), .GROUP_SAMPLES(4), .LEAD_GROUP(1'b1)) u_buf_luma (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (wr_valid[2]),
    .in_ready    (wr_ready[2]),
    .in_addr     (wr_addr[2][31:5]),
    .in_data     (wr_data[2]),
    .in_strb     (wr_strb[2]),
    .in_last     (wr_last[2]),
    .burst_valid (burst_valid[2]),
    .burst_addr  (burst_addr[2]),
    .burst_len   (burst_len[2]),
    .burst_pop   (burst_pop[2]),
    .beat_take   (beat_take[2]),
    .beat_samples (beat_samples[2]),
    .beat_strobes (beat_strobes[2]),
    .empty       (empty[2])
  );

  fba_axi_wr_buf #(.DEPTH(DEPTH_CHROMA), .GROUP_SAMPLES(4), .LEAD_GROUP(1'b1)) u_buf_chroma (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (wr_valid[3]),
    .in_ready    (wr_ready[3]),
    .in_addr     (wr_addr[3][31:5]),
    .in_data     (wr_data[3]),
    .in_strb     (wr_strb[3]),
    .in_last     (wr_last[3]),
    .burst_valid (burst_valid[3]),
    .burst_addr  (burst_addr[3]),
    .burst_len   (burst_len[3]),
    .burst_pop   (burst_pop[3]),
    .beat_take   (beat_take[3]),
    .beat_samples (beat_samples[3]),
    .beat_strobes (beat_strobes[3]),
    .empty       (empty[3])
  );

  // order queue of issued bursts for the write channel
  logic [1:0] order_stream [ORDER_DEPTH];
  logic [1:0] order_len [ORDER_DEPTH];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [2:0] order_count;
  logic       order_push;
  logic       order_pop;

  // AW arbitration
  logic        aw_valid;
  logic [1:0]  aw_id;
  logic [26:0] aw_addr;
  logic [1:0]  aw_len;
  logic        aw_free;
  logic        pending_valid;
  logic [1:0]  pending_id;
  logic [26:0] pending_addr;
  logic [1:0]  pending_len;
  logic        aw_room;
  logic [7:0]  outstanding;
  logic [7:0]  outstanding_up;
  logic [7:0]  outstanding_down;
  logic        b_take;
  logic        commit;
  logic [1:0]  pick;
  logic        pick_valid;

  // Fixed priority: luma, chroma, L1, L2. Luma has the steadiest demand, so its bursts
  // go first, and chroma catches up on the odd rows, when it writes nothing.
  always_comb begin
    if (burst_valid[2]) begin
      pick = 2'd2;
    end else if (burst_valid[3]) begin
      pick = 2'd3;
    end else if (burst_valid[0]) begin
      pick = 2'd0;
    end else begin
      pick = 2'd1;
    end
  end

  assign pick_valid = |burst_valid;

  // A burst is committed only into a free pending entry, so AWREADY reaches no arbitration logic
  assign commit = pick_valid
                & aw_room
                & (order_count != 3'(ORDER_DEPTH))
                & (outstanding != 8'(MAX_OUTSTANDING));
  assign burst_pop  = commit ? (4'b0001 << pick) : 4'b0000;
  assign order_push = commit;
  assign aw_free    = ~aw_valid | m_axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid      <= 1'b0;
      pending_valid <= 1'b0;
      aw_room       <= 1'b0;
    end else begin
      if (aw_free) begin
        aw_valid      <= pending_valid | commit;
        pending_valid <= 1'b0;
      end else begin
        pending_valid <= pending_valid | commit;
      end
      aw_room <= aw_free | (~pending_valid & ~commit);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_free) begin
      if (pending_valid) begin
        aw_id   <= pending_id;
        aw_addr <= pending_addr;
        aw_len  <= pending_len;
      end else begin
        aw_id   <= pick;
        aw_addr <= burst_addr[pick];
        aw_len  <= burst_len[pick];
      end
    end
    if (!aw_free && commit) begin
      pending_id   <= pick;
      pending_addr <= burst_addr[pick];
      pending_len  <= burst_len[pick];
    end
  end

  assign m_axi_awvalid = aw_valid & rst_n;
  assign m_axi_awid    = aw_id;
  assign m_axi_awaddr  = {aw_addr, 5'd0};
  assign m_axi_awlen   = {6'd0, aw_len};
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'b01;

  // order queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + 3'(order_push) - 3'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_stream[order_tail] <= pick;
      order_len[order_tail]    <= burst_len[pick];
    end
  end

  // write channel
  logic         w_valid;
  logic         w_load;
  logic [1:0]   w_beat;
  logic [3:0]   w_select;
  logic [1:0]   next_head;
  logic [1:0]   next_stream;
  logic         w_final;
  logic         w_clk;
  logic [175:0] w_source;
  logic [175:0] w_word;
  logic         w_last;

  assign w_final   = (w_beat == order_len[order_head]);
  assign w_load    = (order_count != '0) & (~w_valid | m_axi_wready);
  assign order_pop = w_load & w_final;
  assign beat_take = w_load ? w_select : 4'b0000;

  // Stream of the oldest burst for the next cycle, kept one-hot to select the words
  assign next_head   = order_head + 2'(order_pop);
  assign next_stream = (order_push && order_tail == next_head) ? pick : order_stream[next_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_select <= '0;
    end else begin
      w_select <= 4'b0001 << next_stream;
    end
  end

  always_comb begin
    w_source = '0;
    for (int s = 0; s < 4; s++) begin
      w_source = w_source | ({beat_strobes[s], beat_samples[s]} & {176{w_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_beat  <= '0;
      w_last  <= 1'b0;
    end else begin
      if (w_load) begin
        w_valid <= 1'b1;
        w_beat  <= w_final ? 2'd0 : w_beat + 2'd1;
        w_last  <= w_final;
      end else if (m_axi_wready) begin
        w_valid <= 1'b0;
      end
    end
  end

  fba_cg u_w_cg (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (w_load),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_word <= w_source;
  end

  assign m_axi_wvalid = w_valid & rst_n;
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      m_axi_wdata[16 * i +: 16] = {6'd0, w_word[10 * i +: 10]};
      m_axi_wstrb[2 * i +: 2]   = {2{w_word[160 + i]}};
    end
  end

  assign m_axi_wlast  = w_last;

  // write responses
  logic b_ready;
  logic error_seen;
  logic idle_state;

  assign b_take = m_axi_bvalid & b_ready;
  assign outstanding_up = outstanding + 8'd1;
  assign outstanding_down = outstanding - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready     <= 1'b0;
      outstanding <= '0;
      error_seen  <= 1'b0;
      idle_state  <= 1'b1;
    end else begin
      b_ready     <= 1'b1;
      if (commit && !b_take) begin
        outstanding <= outstanding_up;
      end else if (b_take && !commit) begin
        outstanding <= outstanding_down;
      end
      if (b_take && m_axi_bresp != 2'b00) begin
        error_seen <= 1'b1;
      end
      idle_state <= (&empty) & ~|(wr_valid & wr_ready) & (outstanding == '0);
    end
  end

  assign m_axi_bready = b_ready & rst_n;
  assign error        = error_seen;
  assign idle         = idle_state;

endmodule
