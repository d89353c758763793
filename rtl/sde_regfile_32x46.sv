// ============================================================================
// sde_regfile_32x46.sv : 32 x 46 two-clock register file wrapper
// ============================================================================

module sde_regfile_32x46 (
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  logic write_clock;
  logic read_clock;

  // Each port's clock runs only in cycles with an access, because the
  // macro draws its clock energy on every edge
  sde_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  sde_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  fakeregfile_32x46 u_macro (
    .wclk      (write_clock),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
