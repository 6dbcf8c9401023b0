// Pyramid input FIFO in the two window banks, 256 beats of 16 ten-bit samples
module fba_match_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         enable_next,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,

  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [159:0] bank_wdata,
  input  logic [159:0] bank_rdata
);

  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic [8:0]   stored;
  logic         held_valid;
  logic [159:0] held;
  logic [1:0]   out_count;
  logic [1:0][159:0] out_beats;
  logic         landing;
  logic         take;
  logic         pop;
  logic         read;
  logic         write;
  logic [1:0]   out_after;
  logic [8:0]   stored_less;
  logic [8:0]   stored_more;

  // counts ready ahead of the late read decision
  assign stored_less = stored - 9'd1;
  assign stored_more = stored + 9'd1;

  // accepted beats wait in one register for a free bank cycle
  assign take = in_valid & in_ready;

  // The output keeps two beats in flops and reads ahead, so that a consumer taking a beat every cycle sees
  // no gap behind the read latency. Reads go first, writes take the other cycles.
  assign pop = out_valid & out_ready;
  assign out_after = out_count - {1'b0, pop} + {1'b0, landing};
  assign read = enable & (stored != 9'd0) & (out_after != 2'd2);
  assign write = enable & held_valid & ~read & (stored != 9'd256);

  assign bank_ce = read | write;
  assign bank_we = write;
  assign bank_addr = read ? read_ptr : write_ptr;
  assign bank_wdata = held;

  // ready leaves from its own register
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= enable_next & (enable ? ~(take | (held_valid & ~write)) : 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      held_valid <= 1'b0;
      out_count <= '0;
      landing <= 1'b0;
    end else if (!enable) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      held_valid <= 1'b0;
      out_count <= '0;
      landing <= 1'b0;
    end else begin
      landing <= read;
      if (read)
        read_ptr <= read_ptr + 8'd1;
      if (write)
        write_ptr <= write_ptr + 8'd1;
      if (read)
        stored <= stored_less;
      else if (write)
        stored <= stored_more;
      if (take)
        held_valid <= 1'b1;
      else if (write)
        held_valid <= 1'b0;
      out_count <= out_after;
    end
  end

  // flop stages
  logic held_gclk;
  logic out_gclk;

  fba_cg u_cg_held (.clk(clk), .rst_n(rst_n), .en(take), .test_en(scan_en), .gclk(held_gclk));
  fba_cg u_cg_out (.clk(clk), .rst_n(rst_n), .en(pop | landing), .test_en(scan_en), .gclk(out_gclk));

  always_ff @(posedge held_gclk) begin
    for (int lane = 0; lane < 16; lane++)
      held[lane*10 +: 10] <= in_data[lane*16 +: 10];
  end

  always_ff @(posedge out_gclk) begin
    if (pop) begin
      out_beats[0] <= (out_count == 2'd2 || !landing) ? out_beats[1] : bank_rdata;
      out_beats[1] <= bank_rdata;
    end else begin
      if (out_count == 2'd0)
        out_beats[0] <= bank_rdata;
      out_beats[1] <= bank_rdata;
    end
  end

  assign out_valid = out_count != 2'd0;

  always_comb begin
    out_data = '0;
    for (int lane = 0; lane < 16; lane++)
      out_data[lane*16 +: 10] = out_beats[0][lane*10 +: 10];
  end

endmodule
