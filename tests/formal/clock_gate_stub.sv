// ============================================================================
// clock_gate_stub.sv : ungated clock gate for property checks
// ============================================================================

// The slot registers behind the gate feed no checked property, so the gate
// passes the clock through and keeps the checks on one clock
module sde_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
