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
  // The queue is a shift register with the newest beat first. The first group of a beat
  // moves every beat one place on and opens entry 0, where the later groups of the beat
  // are written. The planner reserves a beat at the commit of its first group, so the
  // beat being assembled always has an entry. The first group of a beat is always
  // present, so only groups 1 to 3 are flagged.
  typedef struct packed {
    logic [26:0]  addr;
    logic [3:1]   groups;
    logic         last;
    logic [159:0] data;
  } beat_t;

  beat_t        newest;
  beat_t        older [DEPTH - 1];
  logic [26:0]  newest_addr;
  logic [39:0]  first_group;
  logic [3:0][39:0] newest_data;
  logic [3:1]   newest_groups;
  logic         newest_last;
  logic         open_beat;
  logic [2:0]   used;
  logic [2:0]   oldest;
  logic         assembling;
  logic [1:0]   group;
  logic         shift_clk;
  logic [3:1]   group_clk;

  assign group = in_index[1:0];
  assign open_beat = in_valid && group == 2'd0;
  assign oldest = used - 3'd1;
  assign newest_data[0] = first_group;
  assign newest = '{addr: newest_addr, groups: newest_groups, last: newest_last, data: newest_data};

  fba_cg u_cg_shift (.clk(clk), .rst_n(rst_n), .en(open_beat), .test_en(scan_en), .gclk(shift_clk));

  always_ff @(posedge shift_clk) begin
    newest_addr <= beat_addr;
    first_group <= in_data;
    older[0] <= newest;
    for (int e = 1; e < DEPTH - 1; e++)
      older[e] <= older[e - 1];
  end

  // A partial beat also writes its last group into group 3, so that the lanes without
  // strobes carry the same samples as in release 1.0.
  for (genvar g = 1; g < 4; g++) begin : g_group
    logic [39:0] samples;
    logic        write;

    assign write = in_valid && (group == 2'(g) || (g == 3 && in_last_group));
    assign newest_data[g] = samples;

    fba_cg u_cg (.clk(clk), .rst_n(rst_n), .en(write), .test_en(scan_en), .gclk(group_clk[g]));

    always_ff @(posedge group_clk[g]) begin
      samples <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done) begin
      newest_groups <= {group == 2'd3, group >= 2'd2, group >= 2'd1};
      newest_last <= burst_end;
    end
  end

  // the head beat sits in the output register
  logic  loaded;
  logic  take;
  beat_t head;

  assign take = used != {2'b0, assembling} && (!loaded || out_ready);
  assign credit = take;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      used <= '0;
      assembling <= 1'b0;
      loaded <= 1'b0;
    end else begin
      used <= used + 3'(open_beat) - 3'(take);
      if (beat_done)
        assembling <= 1'b0;
      else if (open_beat)
        assembling <= 1'b1;
      if (take)
        loaded <= 1'b1;
      else if (out_ready)
        loaded <= 1'b0;
    end
  end

  logic head_clk;

  fba_cg u_cg_head (.clk(clk), .rst_n(rst_n), .en(take), .test_en(scan_en), .gclk(head_clk));

  always_ff @(posedge head_clk) begin
    head <= oldest == 3'd0 ? newest : older[oldest - 3'd1];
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

  assign idle = used == {2'b0, assembling} && !loaded;

endmodule
