// ============================================================================
// sde_disparity_accumulator.sv : sums the row scores into 64 disparity bins
// ============================================================================

module sde_disparity_accumulator #(
  parameter  int ROW_DEPTH = 16,
  localparam int HALF      = (ROW_DEPTH + 1) / 2,
  localparam int PAIRS     = HALF * (HALF - 1) / 2 + (ROW_DEPTH - HALF) * (ROW_DEPTH - HALF - 1) / 2,
  localparam int BIN_WIDTH = $clog2(ROW_DEPTH * (255 + 127 + 127) + 1)
) (
  input  logic                     clk_core,
  input  logic                     rst,
  input  logic                     score_first,
  input  logic                     score_last,
  input  logic [ROW_DEPTH*8-1:0]   score,
  input  logic [ROW_DEPTH*6-1:0]   score_disparity,
  input  logic [PAIRS-1:0]         score_same,
  input  logic                     score_right,
  input  logic [8:0]               score_col,
  input  logic                     score_set,
  input  logic [5:0]               score_row,
  output logic                     bin_valid,
  output logic [64*BIN_WIDTH-1:0]  bin_sums,
  output logic                     bin_right,
  output logic [8:0]               bin_col,
  output logic                     bin_set,
  output logic [5:0]               bin_row
);

  // A half row sums to at most HALF x 255. A bin sums to at most
  // ROW_DEPTH x (255 + 2 x 127), because the side rows are halved.
  localparam int GROUP_WIDTH = $clog2(HALF * 255 + 1);

  // --------------------------------------------------------------------------
  // Group sums
  // --------------------------------------------------------------------------

  // The slots of each half that share a disparity form a group. The first
  // slot of a group takes the sum of the group, so every bin receives at
  // most one sum from each half and needs no adder tree of its own. A slot
  // that does not count scores zero, so its disparity may join or lead a
  // group without changing any bin.
  logic [GROUP_WIDTH-1:0] group_sum    [ROW_DEPTH];
  logic [7:0]             select_upper [ROW_DEPTH];
  logic [7:0]             select_lower [ROW_DEPTH];

  for (genvar slot = 0; slot < ROW_DEPTH; slot++) begin : group_gen
    localparam int BASE = (slot < HALF) ? 0 : HALF;
    localparam int LIMIT = (slot < HALF) ? HALF : ROW_DEPTH;
    localparam int FIELD = (slot < HALF) ? 0 : HALF * (HALF - 1) / 2;
    localparam int LOCAL = slot - BASE;
    localparam int WIDTH = $clog2((LIMIT - slot) * 255 + 1);

    logic [WIDTH-1:0] member [LIMIT-slot];
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] total_q;
    logic             leader;

    // This slot and the later members of its group, each sum as wide as
    // its members need
    assign member[0] = WIDTH'(score[8*slot +: 8]);

    for (genvar other = slot + 1; other < LIMIT; other++) begin : member_gen
      localparam int PAIR = FIELD + (other - BASE) * (other - BASE - 1) / 2 + LOCAL;

      assign member[other-slot] = score_same[PAIR] ? WIDTH'(score[8*other +: 8]) : '0;
    end

    always_comb begin
      total = '0;
      for (int index = 0; index < LIMIT - slot; index++) begin
        total = total + member[index];
      end
    end

    // No earlier member
    if (LOCAL == 0) begin : head_gen
      assign leader = 1'b1;
    end else begin : rest_gen
      assign leader = ~|score_same[FIELD + LOCAL * (LOCAL - 1) / 2 +: LOCAL];
    end

    // The disparity goes on as two one-hot codes of three bits each, the
    // upper one only for the first member, so that a bin selects its sums
    // with one gate.
    always_ff @(posedge clk_core) begin
      total_q <= total;
      select_upper[slot] <= leader ? 8'd1 << score_disparity[6*slot+3 +: 3] : 8'd0;
      select_lower[slot] <= 8'd1 << score_disparity[6*slot +: 3];
    end

    assign group_sum[slot] = GROUP_WIDTH'(total_q);
  end

  logic       first_q;
  logic       last_q;
  logic       right_q;
  logic [8:0] col_q;
  logic       set_q;
  logic [5:0] row_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      last_q <= 1'b0;
    end else begin
      last_q <= score_last;
    end
  end

  always_ff @(posedge clk_core) begin
    first_q <= score_first;
    right_q <= score_right;
    col_q <= score_col;
    set_q <= score_set;
    row_q <= score_row;
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  for (genvar bin = 0; bin < 64; bin++) begin : bin_gen
    logic [GROUP_WIDTH-1:0] first_half;
    logic [GROUP_WIDTH-1:0] second_half;
    logic [BIN_WIDTH-1:0]   base;

    // Group sums that land in this bin, at most one from each half
    always_comb begin
      first_half = '0;
      second_half = '0;
      for (int slot = 0; slot < HALF; slot++) begin
        if (select_upper[slot][bin/8] && select_lower[slot][bin%8]) begin
          first_half = first_half | group_sum[slot];
        end
      end
      for (int slot = HALF; slot < ROW_DEPTH; slot++) begin
        if (select_upper[slot][bin/8] && select_lower[slot][bin%8]) begin
          second_half = second_half | group_sum[slot];
        end
      end
    end

    assign base = first_q ? '0 : bin_sums[BIN_WIDTH*bin +: BIN_WIDTH];

    always_ff @(posedge clk_core) begin
      bin_sums[BIN_WIDTH*bin +: BIN_WIDTH] <= base + BIN_WIDTH'(first_half) + BIN_WIDTH'(second_half);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= last_q;
    end
  end

  always_ff @(posedge clk_core) begin
    bin_right <= right_q;
    bin_col <= col_q;
    bin_set <= set_q;
    bin_row <= row_q;
  end

endmodule
