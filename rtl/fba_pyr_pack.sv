// Output beat packer of the pyramid: two samples at a time into a 16-sample beat with strobes
module fba_pyr_pack #(
  parameter bit PAIRED_KEEP = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic         step,
  input  logic [1:0]   keep,
  input  logic [9:0]   sample_even,
  input  logic [9:0]   sample_odd,
  input  logic [31:0]  byte_addr,
  input  logic         segment_end,
  output logic         blocked,
  output logic         idle,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_addr,
  output logic [255:0] out_data,
  output logic [31:0]  out_strb,
  output logic         out_last
);

  // With PAIRED_KEEP both samples of a pair are always kept together, so one keep bit serves the pair.
  localparam int SPAN = PAIRED_KEEP ? 2 : 1;
  localparam int BEAT_KEEPS = 16 / SPAN;
  localparam int PACK_KEEPS = 14 / SPAN;

  logic [2:0] pair;
  logic       emit;
  logic       load;
  logic       drain;

  assign pair = byte_addr[4:2];
  assign emit = (pair == 3'd7) | segment_end;
  assign blocked = push & emit & out_valid & ~out_ready;
  assign load = push & step & ~blocked;
  assign drain = out_valid & out_ready;

  // beat under assembly
  // A beat is sent as soon as its last pair is loaded, so the keep bits of that pair are never stored.
  logic             pack_clk;
  logic [15:0][9:0] pack_data;
  logic [PACK_KEEPS-1:0] pack_keep;
  logic [15:0][9:0] merged_data;
  logic [15:0]      merged_keep;

  fba_cg u_cg_pack (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (load),
    .test_en (scan_en),
    .gclk    (pack_clk)
  );

  always_comb begin
    merged_data = pack_data;
    merged_keep = '0;
    for (int i = 0; i < 14; i++) begin
      merged_keep[i] = pack_keep[i / SPAN];
    end
    merged_data[{pair, 1'b0}] = sample_even;
    merged_data[{pair, 1'b1}] = sample_odd;
    merged_keep[{pair, 1'b0}] = keep[0];
    merged_keep[{pair, 1'b1}] = keep[1];
  end

  // The gate is the load enable, so neither register has one of its own and the reset stays off the data.
  always_ff @(posedge pack_clk) begin
    pack_data <= merged_data;
  end

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      pack_keep <= '0;
    end else begin
      for (int k = 0; k < PACK_KEEPS; k++) begin
        pack_keep[k] <= emit ? 1'b0 : merged_keep[k * SPAN];
      end
    end
  end

  // beat offered to the write stream
  logic             beat_clk;
  logic             beat_load;
  logic [15:0][9:0] beat_data;
  logic [BEAT_KEEPS-1:0] beat_keep;
  logic [26:0]      beat_addr;

  assign beat_load = load & emit;

  fba_cg u_cg_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (beat_load),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  // The gate is the load enable.
  always_ff @(posedge beat_clk) begin
    beat_data <= merged_data;
    for (int k = 0; k < BEAT_KEEPS; k++) begin
      beat_keep[k] <= merged_keep[k * SPAN];
    end
    beat_addr <= byte_addr[31:5];
    out_last <= (byte_addr[6:5] == 2'd3) | segment_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (beat_load) begin
      out_valid <= 1'b1;
    end else if (drain) begin
      out_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      out_data[16 * i +: 16] = {6'd0, beat_data[i]};
      out_strb[2 * i +: 2] = {2{beat_keep[i / SPAN]}};
    end
  end

  assign out_addr = {beat_addr, 5'd0};
  assign idle = ~out_valid & (pack_keep == '0);

endmodule
