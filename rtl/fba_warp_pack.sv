// Output beats of one plane: four groups of four samples to a beat, bursts of up to
// four beats that end at the row end of the strip or before a 4 KB boundary.
module fba_warp_pack #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [31:0]  base,
  input  logic [15:0]  stride,
  input  logic         in_valid,
  input  logic [4:0]   in_index,
  input  logic         in_last_group,
  input  logic         in_last_row,
  input  logic [39:0]  in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_addr,
  output logic [255:0] out_data,
  output logic [31:0]  out_strb,
  output logic         out_last,
  output logic         credit,
  output logic         idle
);

  // row and strip addresses in beats
  // The base and the stride are whole beats (their five low bits are tied to zero at the
  // configuration), so the addresses keep only the beat number.
  logic [31:5] strip_addr;
  logic [31:5] row_addr;

  always_ff @(posedge clk) begin
    if (start) begin
      strip_addr <= base[31:5];
      row_addr <= base[31:5];
    end else if (in_valid && in_last_group) begin
      if (in_last_row) begin
        strip_addr <= strip_addr + 27'd8;
        row_addr <= strip_addr + 27'd8;
      end else begin
        row_addr <= row_addr + {16'b0, stride[15:5]};
      end
    end
  end

  // beat assembly
  logic        beat_done;
  logic [26:0] beat_addr;
  logic [1:0]  burst_count;
  logic        burst_end;

  assign beat_done = in_valid && (in_index[1:0] == 2'd3 || in_last_group);
  assign beat_addr = row_addr + {24'b0, in_index[4:2]};
  assign burst_end = burst_count == 2'd3 || in_last_group || beat_addr[6:0] == 7'h7F;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      burst_count <= '0;
    else if (beat_done)
      burst_count <= burst_end ? 2'd0 : burst_count + 2'd1;
  end

  // beat queue
  // Groups are written straight into the entry of their beat. The planner reserves a beat
  // at the commit of its first group, so the beat being assembled always has a free entry.
  // The first group of a beat is always present, so only groups 1 to 3 are flagged.
  typedef struct packed {
    logic [26:0] addr;
    logic [3:1]  groups;
    logic        last;
  } beat_t;

  typedef struct packed {
    logic [26:0]  addr;
    logic [3:1]   groups;
    logic         last;
    logic [159:0] data;
  } entry_t;

  beat_t        beats [DEPTH];
  logic [159:0] samples [DEPTH];
  beat_t        incoming;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;

  assign incoming.addr = beat_addr;
  assign incoming.groups = {in_index[1:0] == 2'd3, in_index[1:0] >= 2'd2, in_index[1:0] >= 2'd1};
  assign incoming.last = burst_end;

  logic gclk;
  fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(in_valid), .test_en(scan_en), .gclk(gclk));

  always_ff @(posedge gclk) begin
    samples[write_pointer][40 * in_index[1:0] +: 40] <= in_data;
    if (beat_done)
      beats[write_pointer] <= incoming;
  end

  // the head beat sits in the output register
  logic   loaded;
  logic   take;
  entry_t head;

  assign take = count != 3'd0 && (!loaded || out_ready);
  assign credit = take;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      loaded <= 1'b0;
    end else begin
      if (beat_done)
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      if (take)
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      count <= count + 3'(beat_done) - 3'(take);
      if (take)
        loaded <= 1'b1;
      else if (out_ready)
        loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      head <= {beats[read_pointer], samples[read_pointer]};
  end

  assign out_valid = loaded;
  assign out_addr = {head.addr, 5'b0};
  assign out_last = head.last;

  always_comb begin
    for (int s = 0; s < 16; s++)
      out_data[16*s +: 16] = {6'b0, head.data[10*s +: 10]};
    out_strb[7:0] = 8'hFF;
    for (int g = 1; g < 4; g++)
      out_strb[8*g +: 8] = {8{head.groups[g]}};
  end

  assign idle = count == 3'd0 && !loaded;

endmodule
