// ============================================================================
// sde_candidate_array.sv : scores the stored events of one row
// ============================================================================

module sde_candidate_array #(
  parameter  int ROW_DEPTH = 16,
  localparam int HALF      = (ROW_DEPTH + 1) / 2,
  localparam int PAIRS     = HALF * (HALF - 1) / 2 + (ROW_DEPTH - HALF) * (ROW_DEPTH - HALF - 1) / 2
) (
  input  logic                     clk_core,
  input  logic                     rst,
  input  logic                     row_valid,
  input  logic                     row_first,
  input  logic                     row_side,
  input  logic                     row_last,
  input  logic [ROW_DEPTH*29-1:0]  row_slots,
  input  logic                     event_right,
  input  logic [8:0]               event_col,
  input  logic [15:0]              event_ts,
  input  logic                     event_polarity,
  input  logic [1:0]               event_orientation,
  input  logic                     event_set,
  input  logic [5:0]               event_row,
  input  logic [3:0]               time_shift,
  output logic                     score_first,
  output logic                     score_last,
  output logic [ROW_DEPTH*8-1:0]   score,
  output logic [ROW_DEPTH*6-1:0]   score_disparity,
  output logic [PAIRS-1:0]         score_same,
  output logic                     score_right,
  output logic [8:0]               score_col,
  output logic                     score_set,
  output logic [5:0]               score_row
);

  // --------------------------------------------------------------------------
  // Stage 1: disparity and match conditions
  // --------------------------------------------------------------------------

  // The row arrives late in the cycle from the row-store macros, so this
  // stage holds only the column tests. The window of candidate columns and
  // the event's operand of the difference are formed once for all slots.
  logic [9:0] window_low;
  logic [9:0] window_high;
  logic [5:0] event_operand;

  assign window_low = event_right ? {1'b0, event_col} : {1'b0, event_col} - 10'd63;
  assign window_high = event_right ? {1'b0, event_col} + 10'd63 : {1'b0, event_col};

  // A left event takes xe - xc and a right event xc - xe, formed by one
  // adder per slot as (a ^ m) + (b ^ ~m) + 1. Only the low six bits are
  // needed, because the window test gives the range.
  assign event_operand = event_col[5:0] ^ {6{event_right}};

  logic [5:0]  disparity_s1 [ROW_DEPTH];
  logic        counts_s1    [ROW_DEPTH];
  logic        halve_s1     [ROW_DEPTH];
  logic [15:0] slot_ts_s1   [ROW_DEPTH];

  for (genvar slot = 0; slot < ROW_DEPTH; slot++) begin : stage1_gen
    logic [28:0] entry;
    logic [9:0]  slot_col;
    logic [5:0]  candidate_operand;
    logic        in_range;
    logic        counts;

    assign entry = row_slots[29*slot +: 29];
    assign slot_col = {1'b0, entry[8:0]};
    assign candidate_operand = entry[5:0] ^ {6{~event_right}};
    assign in_range = (signed'(slot_col) >= signed'(window_low)) & (slot_col <= window_high);
    assign counts = row_valid & entry[28] & (entry[25] == event_polarity) & in_range;

    always_ff @(posedge clk_core) begin
      disparity_s1[slot] <= candidate_operand + event_operand + 6'd1;
      counts_s1[slot] <= counts;
      halve_s1[slot] <= entry[27:26] != event_orientation;
      slot_ts_s1[slot] <= entry[24:9];
    end
  end

  logic        first_s1;
  logic        last_s1;
  logic        side_s1;
  logic [15:0] ts_s1;
  logic [3:0]  time_shift_s1;
  logic        right_s1;
  logic [8:0]  col_s1;
  logic        set_s1;
  logic [5:0]  row_s1;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      last_s1 <= 1'b0;
    end else begin
      last_s1 <= row_valid & row_last;
    end
  end

  always_ff @(posedge clk_core) begin
    first_s1 <= row_valid & row_first;
    side_s1 <= row_side;
    ts_s1 <= event_ts;
    time_shift_s1 <= time_shift;
    right_s1 <= event_right;
    col_s1 <= event_col;
    set_s1 <= event_set;
    row_s1 <= event_row;
  end

  // --------------------------------------------------------------------------
  // Stage 2: time difference
  // --------------------------------------------------------------------------

  logic [5:0]  disparity_s2 [ROW_DEPTH];
  logic        counts_s2    [ROW_DEPTH];
  logic        halve_s2     [ROW_DEPTH];
  logic [13:0] age_s2       [ROW_DEPTH];

  for (genvar slot = 0; slot < ROW_DEPTH; slot++) begin : stage2_gen
    logic [15:0] difference;
    logic [13:0] reverse;
    logic        negative;
    logic        too_old;

    // The difference is a signed 16-bit value. Only -16383..16383 can score,
    // so the magnitude needs the low 14 bits alone, and -16384 is excluded
    // by hand because its low bits are zero.
    assign difference = ts_s1 - slot_ts_s1[slot];
    assign reverse = slot_ts_s1[slot][13:0] - ts_s1[13:0];
    assign negative = difference[15];
    assign too_old = (difference[14] != negative) | (negative & (difference[13:0] == 14'd0));

    always_ff @(posedge clk_core) begin
      disparity_s2[slot] <= disparity_s1[slot];
      counts_s2[slot] <= counts_s1[slot] & ~too_old;
      halve_s2[slot] <= halve_s1[slot];
      age_s2[slot] <= negative ? reverse : difference[13:0];
    end
  end

  logic       first_s2;
  logic       last_s2;
  logic       side_s2;
  logic [3:0] time_shift_s2;
  logic       right_s2;
  logic [8:0] col_s2;
  logic       set_s2;
  logic [5:0] row_s2;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      last_s2 <= 1'b0;
    end else begin
      last_s2 <= last_s1;
    end
  end

  always_ff @(posedge clk_core) begin
    first_s2 <= first_s1;
    side_s2 <= side_s1;
    time_shift_s2 <= time_shift_s1;
    right_s2 <= right_s1;
    col_s2 <= col_s1;
    set_s2 <= set_s1;
    row_s2 <= row_s1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: score
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < ROW_DEPTH; slot++) begin : stage3_gen
    logic [13:0] shifted;
    logic [7:0]  closeness;
    logic [7:0]  oriented;
    logic [7:0]  weighted;

    // 255 - min(255, dt >> time_shift)
    assign shifted = age_s2[slot] >> time_shift_s2;
    assign closeness = (shifted[13:8] != 6'd0) ? 8'd0 : ~shifted[7:0];

    // Orientation and side-row halving
    assign oriented = halve_s2[slot] ? {1'b0, closeness[7:1]} : closeness;
    assign weighted = side_s2 ? {1'b0, oriented[7:1]} : oriented;

    always_ff @(posedge clk_core) begin
      score[8*slot +: 8] <= counts_s2[slot] ? weighted : 8'd0;
      score_disparity[6*slot +: 6] <= disparity_s2[slot];
    end
  end

  // Equal disparities within each half of the row
  // The accumulator groups its slots by these bits. They are compared here,
  // where the stage has time to spare, to keep them off the path of the
  // group sums. Pair (a, b) of one half, a < b, is bit b * (b - 1) / 2 + a
  // of that half's field, and the field of the upper half follows.
  for (genvar slot = 1; slot < ROW_DEPTH; slot++) begin : same_gen
    localparam int BASE = (slot < HALF) ? 0 : HALF;
    localparam int LOCAL = slot - BASE;
    localparam int OFFSET = ((slot < HALF) ? 0 : HALF * (HALF - 1) / 2) + LOCAL * (LOCAL - 1) / 2;

    for (genvar other = BASE; other < slot; other++) begin : other_gen
      always_ff @(posedge clk_core) begin
        score_same[OFFSET + other - BASE] <= disparity_s2[other] == disparity_s2[slot];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      score_last <= 1'b0;
    end else begin
      score_last <= last_s2;
    end
  end

  always_ff @(posedge clk_core) begin
    score_first <= first_s2;
    score_right <= right_s2;
    score_col <= col_s2;
    score_set <= set_s2;
    score_row <= row_s2;
  end

endmodule
