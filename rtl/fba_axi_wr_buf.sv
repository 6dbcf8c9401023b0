// Beat buffer and burst queue of one write stream.
// Beats are stored in a ring of DEPTH words, each behind its own clock gate, and the
// bursts they form are listed in a two-entry queue. A burst closes at its last beat or
// after four beats and is then offered for AW. The write channel reads the ring in order.
// A word keeps only the ten sample bits of each 16-bit container and one strobe per
// group of GROUP_SAMPLES samples, since the stream's packer writes the rest as constants.
module fba_axi_wr_buf #(
  parameter int DEPTH         = 8,
  parameter int GROUP_SAMPLES = 1,
  parameter bit LEAD_GROUP    = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [26:0]  in_addr,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_strb,
  input  logic         in_last,
  output logic         burst_valid,
  output logic [26:0]  burst_addr,
  output logic [1:0]   burst_len,
  input  logic         burst_pop,
  input  logic         beat_take,
  output logic [159:0] beat_samples,
  output logic [15:0]  beat_strobes,
  output logic         empty
);

  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int GROUPS      = 16 / GROUP_SAMPLES;
  localparam int FIRST_GROUP = LEAD_GROUP ? 1 : 0;
  localparam int WORD_BITS   = 160 + GROUPS - FIRST_GROUP;

  // The lead group of a stream with LEAD_GROUP set is always written, so its strobe is not stored.
  logic [159:0]           in_samples;
  logic [GROUPS-1:0]      in_groups;
  logic [WORD_BITS-1:0]   in_word;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      in_samples[10 * i +: 10] = in_data[16 * i +: 10];
    end
    for (int g = 0; g < GROUPS; g++) begin
      in_groups[g] = in_strb[2 * GROUP_SAMPLES * g];
    end
  end

  assign in_word = {in_groups[GROUPS-1:FIRST_GROUP], in_samples};

  // beat ring
  logic                  accept;
  logic [INDEX_BITS-1:0] write_index;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [WORD_BITS-1:0]  word [DEPTH];

  assign accept = in_valid & in_ready;
  assign count_next = count + COUNT_BITS'(accept) - COUNT_BITS'(beat_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= DEPTH'(1);
      count       <= '0;
    end else begin
      if (accept) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (beat_take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic                 word_clk;
    logic [WORD_BITS-1:0] value;

    fba_cg u_cg (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (accept && write_index == INDEX_BITS'(k)),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= in_word;
    end

    assign word[k] = value;
  end

  // one-hot read pointer, so the word multiplexer needs no decoder
  logic [WORD_BITS-1:0] beat_word;
  logic [GROUPS-1:0]    beat_groups;

  always_comb begin
    beat_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      beat_word = beat_word | (word[k] & {WORD_BITS{read_select[k]}});
    end
  end

  assign beat_samples = beat_word[159:0];

  always_comb begin
    beat_groups = '1;
    for (int g = FIRST_GROUP; g < GROUPS; g++) begin
      beat_groups[g] = beat_word[160 + g - FIRST_GROUP];
    end
    for (int i = 0; i < 16; i++) begin
      beat_strobes[i] = beat_groups[i / GROUP_SAMPLES];
    end
  end

  assign empty = (count == '0);

  // burst queue
  logic [1:0]  burst_count;
  logic [1:0]  burst_count_next;
  logic        queue_head;
  logic        queue_tail;
  logic        open;
  logic        open_next;
  logic [26:0] queue_addr [2];
  logic [1:0]  queue_len [2];
  logic [1:0]  queue_done;
  logic [1:0]  queue_done_next;
  logic        queue_head_next;
  logic        starts;
  logic        closes;

  assign starts = accept & ~open;
  assign closes = in_last | (open & queue_len[queue_tail] == 2'd2);
  assign burst_count_next = burst_count + 2'(starts) - 2'(burst_pop);
  assign open_next = accept ? ~closes : open;
  assign queue_head_next = queue_head ^ burst_pop;

  always_comb begin
    queue_done_next = queue_done;
    if (starts) begin
      queue_done_next[~queue_tail] = in_last;
    end else if (accept) begin
      queue_done_next[queue_tail] = closes;
    end
  end

  // The offer to the arbiter is registered from the next state, which keeps the burst
  // queue out of the path from the arbiter into the B counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b1;
      queue_done  <= '0;
      open        <= 1'b0;
      burst_valid <= 1'b0;
    end else begin
      burst_count <= burst_count_next;
      open        <= open_next;
      queue_head  <= queue_head_next;
      queue_done  <= queue_done_next;
      burst_valid <= (burst_count_next != 2'd0) & queue_done_next[queue_head_next];
      if (starts) begin
        queue_tail <= ~queue_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      queue_addr[~queue_tail] <= in_addr;
      queue_len[~queue_tail]  <= 2'd0;
    end else if (accept) begin
      queue_len[queue_tail] <= queue_len[queue_tail] + 2'd1;
    end
  end

  assign burst_addr  = queue_addr[queue_head];
  assign burst_len   = queue_len[queue_head];

  // Ready for the next cycle. A beat that would open a new burst also needs a queue entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (count_next < COUNT_BITS'(DEPTH)) & (open_next | (burst_count_next != 2'd2));
    end
  end

  // what the packer guarantees
  for (genvar i = 0; i < 16; i++) begin : g_check
    container_high_bits_zero: assert property (@(posedge clk) disable iff (!rst_n)
      accept |-> in_data[16 * i + 10 +: 6] == 6'd0);
    strobe_follows_group: assert property (@(posedge clk) disable iff (!rst_n)
      accept |-> in_strb[2 * i +: 2] == {2{in_groups[i / GROUP_SAMPLES]}});
  end

  lead_group_written: assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> (!LEAD_GROUP || in_groups[0]));

endmodule
