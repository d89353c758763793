// ============================================================================
// sram_256x256_stub.sv : map macro without contents, for the bank proof
// ============================================================================

// Drops and write times do not depend on the stored data
module sde_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  assign rdata = '0;

endmodule
