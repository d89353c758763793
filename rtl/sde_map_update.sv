// ============================================================================
// sde_map_update.sv : match streams routed to the map banks
// ============================================================================

module sde_map_update (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  match_valid,
  input  logic [23:0] match_row,
  input  logic [35:0] match_col,
  input  logic [23:0] match_disparity,
  output logic [9:0]  bank_valid,
  output logic [7:0]  bank_address,
  output logic [4:0]  bank_pixel,
  output logic [5:0]  bank_disparity,
  output logic [3:0]  stat_matches,
  output logic [1:0]  stat_collisions
);

  logic [3:0] input_valid;
  logic [5:0] input_row [4];
  logic [8:0] input_col [4];
  logic [5:0] input_disparity [4];

  logic [7:0] row_address [4];
  logic [3:0] bank_index [4];
  logic [3:0] bank_sum [4];
  logic [1:0] chosen;
  logic       any_valid;
  logic [1:0] extra_count;

  // Top input register (E16)
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 4'd0;
    end else begin
      input_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      input_row[p]       <= match_row[6*p +: 6];
      input_col[p]       <= match_col[9*p +: 9];
      input_disparity[p] <= match_disparity[6*p +: 6];
    end
  end

  assign stat_matches = input_valid;

  // Word address y = 60p + row - 1 and bank (strip + p) mod 10
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      row_address[p] = 8'(60 * p - 1) + 8'(input_row[p]);
      bank_sum[p]    = input_col[p][8:5] + 4'(p);
      if (bank_sum[p] >= 4'd10) begin
        bank_index[p] = bank_sum[p] - 4'd10;
      end else begin
        bank_index[p] = bank_sum[p];
      end
    end
  end

  // The top grants one acceptance a cycle, so at most one stream is valid.
  // Any further one is dropped and counted rather than lost silently.
  always_comb begin
    chosen = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (input_valid[p]) begin
        chosen = 2'(p);
      end
    end
  end

  assign any_valid   = input_valid != 4'd0;
  assign extra_count = 2'(input_valid[0] + input_valid[1] + input_valid[2] + input_valid[3] - any_valid);

  // Spine register (E17)
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid      <= 10'd0;
      stat_collisions <= 2'd0;
    end else begin
      for (int k = 0; k < 10; k++) begin
        bank_valid[k] <= any_valid && (bank_index[chosen] == 4'(k));
      end
      stat_collisions <= extra_count;
    end
  end

  always_ff @(posedge clk) begin
    bank_address   <= row_address[chosen];
    bank_pixel     <= input_col[chosen][4:0];
    bank_disparity <= input_disparity[chosen];
  end

endmodule
