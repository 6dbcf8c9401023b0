// Single-port 64x256 SRAM behind its wrapper
module fba_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]     addr,
  input  logic [255:0]   wdata,
  output logic [255:0]   rdata
);

  // The macro has no scan access, so shift must not write it
  logic enable;
  assign enable = ce & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
