// ============================================================================
// sde_sram_256x256.sv : 256 x 256 single-port SRAM wrapper
// ============================================================================

module sde_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clock;

  // The macro draws its clock energy on every edge, so its clock runs
  // only in cycles with an access. Read data holds while it is stopped.
  sde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
