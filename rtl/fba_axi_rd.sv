// AXI4 read master for the four read clients.
// Requests are taken round-robin into a two-entry address stage and issued on AR with the
// client number as ARID, while at most 32 bursts are outstanding. Read data passes a
// two-entry skid buffer and is offered to the client named by RID. A beat whose client is
// not ready waits at the head of the buffer, and RREADY falls once both entries are full.
// idle is registered and rises only when no burst is outstanding or granted and no beat waits.
module fba_axi_rd (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][31:0] req_addr,
  input  logic [3:0][4:0]  req_beats,
  output logic [3:0]       data_valid,
  input  logic [3:0]       data_ready,
  output logic [255:0]     data,
  output logic             data_last,
  output logic             idle,
  output logic             error,
  output logic [1:0]       m_axi_arid,
  output logic [31:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  input  logic [1:0]       m_axi_rid,
  input  logic [255:0]     m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready
);

  localparam int MAX_OUTSTANDING = 32;

  // request acceptance
  logic [3:0]  grant;
  logic        accept;
  logic [1:0]  accept_id;
  logic [26:0] accept_addr;
  logic [3:0]  accept_len;

  assign req_ready = grant;
  assign accept = |(req_valid & grant);

  always_comb begin
    accept_id   = '0;
    accept_addr = '0;
    accept_len  = '0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        accept_id   = 2'(i);
        accept_addr = req_addr[i][31:5];
        accept_len  = 4'(req_beats[i] - 5'd1);
      end
    end
  end

  // address stage: pending entry behind the AR port register
  logic        ar_valid;
  logic [1:0]  ar_id;
  logic [26:0] ar_addr;
  logic [3:0]  ar_len;
  logic        pending_valid;
  logic [1:0]  pending_id;
  logic [26:0] pending_addr;
  logic [3:0]  pending_len;
  logic        ar_free;

  assign ar_free = ~ar_valid | m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid      <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (ar_free) begin
        ar_valid      <= pending_valid | accept;
        pending_valid <= 1'b0;
      end else begin
        pending_valid <= pending_valid | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free) begin
      if (pending_valid) begin
        ar_id   <= pending_id;
        ar_addr <= pending_addr;
        ar_len  <= pending_len;
      end else begin
        ar_id   <= accept_id;
        ar_addr <= accept_addr;
        ar_len  <= accept_len;
      end
    end
    if (!ar_free && accept) begin
      pending_id   <= accept_id;
      pending_addr <= accept_addr;
      pending_len  <= accept_len;
    end
  end

  assign m_axi_arvalid = ar_valid & rst_n;
  assign m_axi_arid    = ar_id;
  assign m_axi_araddr  = {ar_addr, 5'd0};
  assign m_axi_arlen   = {4'd0, ar_len};
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;

  // outstanding bursts, counted from acceptance to the last beat
  // Both neighbours of the count are formed ahead, so the late accept and retire only select.
  logic [5:0] outstanding;
  logic [5:0] outstanding_up;
  logic [5:0] outstanding_down;
  logic       r_take;
  logic       retire;
  logic       room_taken;
  logic       room_idle;

  assign retire = r_take & m_axi_rlast;
  assign outstanding_up = outstanding + 6'd1;
  assign outstanding_down = outstanding - 6'd1;
  assign room_taken = outstanding < 6'(MAX_OUTSTANDING - 1);
  assign room_idle = outstanding < 6'(MAX_OUTSTANDING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (accept && !retire) begin
      outstanding <= outstanding_up;
    end else if (retire && !accept) begin
      outstanding <= outstanding_down;
    end
  end

  // Round-robin grant for the next cycle. It is given only when the pending entry
  // will be free then, so that a granted request is always taken. The grants after an
  // acceptance and after none are formed side by side, and the late accept picks one.
  logic [1:0] last_id;
  logic [1:0] priority_id;
  logic [3:0] grant_taken;
  logic [3:0] grant_idle;
  logic [3:0] grant_next;

  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [1:0] previous);
    round_robin = '0;
    for (int step = 4; step >= 1; step--) begin
      if (requests[2'(previous + 2'(step))]) begin
        round_robin = 4'b0001 << 2'(previous + 2'(step));
      end
    end
  endfunction

  assign priority_id = accept ? accept_id : last_id;
  assign grant_taken = (ar_free && room_taken) ? round_robin(req_valid, accept_id) : 4'd0;
  assign grant_idle = ((ar_free || !pending_valid) && room_idle) ? round_robin(req_valid, last_id) : 4'd0;
  assign grant_next = accept ? grant_taken : grant_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant   <= '0;
      last_id <= '0;
    end else begin
      grant   <= grant_next;
      last_id <= priority_id;
    end
  end

  // read data skid buffer: head entry drives the clients, skid entry catches one more beat
  logic         r_ready;
  logic [3:0]   rid_onehot;
  logic [3:0]   head_valid;
  logic         head_last;
  logic [255:0] head_data;
  logic         skid_valid;
  logic [3:0]   skid_onehot;
  logic         skid_last;
  logic [255:0] skid_data;
  logic         take_out;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  assign r_take     = m_axi_rvalid & r_ready;
  assign rid_onehot = 4'b0001 << m_axi_rid;
  assign take_out   = |(head_valid & data_ready);
  assign head_load  = (r_take & (~|head_valid | take_out)) | (skid_valid & take_out);
  assign skid_load  = r_take & |head_valid & ~take_out;
  assign skid_valid_next = skid_valid ? ~take_out : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= '0;
      skid_valid  <= 1'b0;
      skid_onehot <= '0;
      r_ready     <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid ? skid_onehot : rid_onehot;
      end else if (take_out) begin
        head_valid <= '0;
      end
      if (skid_load) begin
        skid_onehot <= rid_onehot;
      end
      skid_valid <= skid_valid_next;
      r_ready    <= ~skid_valid_next;
    end
  end

  fba_cg u_head_cg (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  fba_cg u_skid_cg (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : m_axi_rdata;
    head_last <= skid_valid ? skid_last : m_axi_rlast;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= m_axi_rdata;
    skid_last <= m_axi_rlast;
  end

  assign m_axi_rready = r_ready & rst_n;
  assign data_valid   = head_valid;
  assign data         = head_data;
  assign data_last    = head_last;

  // idle
  // A grant stands for a request that may be accepted in the same cycle, so it counts as
  // busy. Every term is a flop, which keeps the sequencer's phase end off the late accept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (outstanding == '0) & ~|grant & ~|head_valid & ~skid_valid;
    end
  end

  // sticky response error
  logic error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
    end else if (r_take && m_axi_rresp != 2'b00) begin
      error_seen <= 1'b1;
    end
  end

  assign error = error_seen;

endmodule
