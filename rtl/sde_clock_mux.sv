// ============================================================================
// sde_clock_mux.sv : test clock select
// ============================================================================

module sde_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // The kit has no mux cell, so the mux is one AO22 with the select
  // inverted beside it. Both are placed by name, so synthesis keeps them and
  // the timer traces each clock through one arc of the AO22.
  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select),
    .B1 (clk_func),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
