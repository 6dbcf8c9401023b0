// Band rule patch of the range check, on the spare cells
//
// The range check of release 1.2 passes a model only where params_ok, norm_ok and the band
// rule all hold. In the routed netlist params_ok reaches the sequencer's registers through one
// net, the inverted product of params_ok, norm_ok and the check's last step, so the patch
// takes that net's loads over and raises it for a model that the band rule refuses. The
// flip-flops give QN only, so the register inputs are active low too.
module fba_meco_patch (
  input  logic [3:0] norm_n,
  input  logic [5:0] sum_n,
  input  logic [3:0] k_n,
  input  logic       pass_n,
  output logic       pass_band_n
);

  logic [3:0] norm;
  logic [26:21] sum;
  logic       k_sign;
  logic [20:18] k_bits;
  logic [1:0] k_step;
  logic       band_n12;
  logic       band_n13;
  logic       band_n14;
  logic       band_refuse;

  // flip-flop outputs
  assign norm   = ~norm_n;
  assign sum    = ~sum_n;
  assign k_sign = ~k_n[3];
  assign k_bits = ~k_n[2:0];

  // rule
  assign k_step   = k_sign ? ~k_bits[19:18] : (k_bits[20] ? 2'd3 : k_bits[19:18]);
  assign band_n12 = (k_step == 2'd3 && sum[23:21] >= 3'd5) || (k_step == 2'd2 && sum[23:21] >= 3'd6);
  assign band_n13 = (k_step >= 2'd2 && sum[25:23] >= 3'd3) || (k_step == 2'd1 && sum[25:23] >= 3'd5);
  assign band_n14 = (k_step >= 2'd2 && sum[26:25] >= 2'd2) || (k_step == 2'd1 && sum[26:25] == 2'd3);
  assign band_refuse = (norm == 4'd12 && band_n12) || (norm == 4'd13 && band_n13) || (norm == 4'd14 && band_n14);

  assign pass_band_n = pass_n | band_refuse;

endmodule
