// ============================================================================
// sde_match_output.sv : match register at the partition boundary
// ============================================================================

module sde_match_output (
  input  logic       clk_core,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       win_valid,
  input  logic [5:0] win_row,
  input  logic [8:0] win_col,
  input  logic [5:0] win_disparity,
  output logic       match_valid,
  output logic [5:0] match_row,
  output logic [8:0] match_col,
  output logic [5:0] match_disparity
);

  logic match_clock;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= win_valid;
    end
  end

  // The fields load with each match and hold in between
  sde_clock_gate u_match_gate (
    .clk         (clk_core),
    .enable      (win_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  always_ff @(posedge match_clock) begin
    if (rst) begin
      match_row <= 6'd0;
      match_col <= 9'd0;
      match_disparity <= 6'd0;
    end else begin
      match_row <= win_row;
      match_col <= win_col;
      match_disparity <= win_disparity;
    end
  end

endmodule
