// Packs 16-sample reference rows into the 6-sample words of the reference store, block after block
module fba_match_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  // rows
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [159:0] row_data,

  // store writes
  output logic        write_valid,
  input  logic        write_ready,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,

  output logic        block_done
);

  logic [19:0][9:0] held;
  logic [3:0]       pairs;
  logic [4:0]       count;
  logic [4:0]       count_next;
  logic [1:0]       place;
  logic [3:0]       block_rows;
  logic             tail;
  logic             full_word;
  logic             take_row;

  // Rows of 16 and words of 6 keep the sample count even, so it is held in pairs
  assign count = {pairs, 1'b0};
  assign place = pairs[1:0];
  assign row_ready = ~full_word & ~tail;
  assign take_row = row_valid & row_ready;
  assign write_valid = full_word | (tail & (count != 5'd0));
  assign write_data = {4'd0, held[5], held[4], held[3], held[2], held[1], held[0]};
  assign block_done = tail & ~full_word & ((count == 5'd0) | write_ready);

  // The last word of a block is written partly filled and written again, complete, with the next block's first
  // samples, because the store has no write mask.
  always_comb begin
    count_next = count;
    if (full_word && write_ready)
      count_next = count - 5'd6;
    else if (take_row)
      count_next = count + 5'd16;
  end

  // The word-full flag and the place of the next row come straight from registers, because they select 200 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs <= '0;
      full_word <= 1'b0;
      block_rows <= '0;
      tail <= 1'b0;
      write_addr <= '0;
    end else if (restart) begin
      pairs <= '0;
      full_word <= 1'b0;
      block_rows <= '0;
      tail <= 1'b0;
      write_addr <= '0;
    end else begin
      pairs <= count_next[4:1];
      full_word <= count_next >= 5'd6;
      if (full_word && write_ready)
        write_addr <= write_addr + 8'd1;
      if (tail && block_done)
        tail <= 1'b0;
      if (take_row) begin
        block_rows <= block_rows + 4'd1;
        if (block_rows == 4'd15)
          tail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (full_word) begin
      if (write_ready) begin
        for (int position = 0; position < 14; position++)
          held[position] <= held[position + 6];
      end
    end else if (take_row) begin
      for (int position = 0; position < 20; position++)
        for (int start = 0; start < 6; start += 2)
          if (place == 2'(start / 2) && position >= start && position < start + 16)
            held[position] <= row_data[(position - start)*10 +: 10];
    end
  end

endmodule
