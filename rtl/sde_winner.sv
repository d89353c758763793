// ============================================================================
// sde_winner.sv : best disparity bin, runner-up and ratio test
// ============================================================================

module sde_winner #(
  parameter  int ROW_DEPTH = 16,
  localparam int BIN_WIDTH = $clog2(ROW_DEPTH * (255 + 127 + 127) + 1)
) (
  input  logic                     clk_core,
  input  logic                     rst,
  input  logic                     bin_valid,
  input  logic [64*BIN_WIDTH-1:0]  bin_sums,
  input  logic                     bin_right,
  input  logic [8:0]               bin_col,
  input  logic                     bin_set,
  input  logic [5:0]               bin_row,
  input  logic [13:0]              cfg_min_score0,
  input  logic [13:0]              cfg_min_score1,
  input  logic [7:0]               cfg_ratio0,
  input  logic [7:0]               cfg_ratio1,
  output logic                     win_valid,
  output logic [5:0]               win_row,
  output logic [8:0]               win_col,
  output logic [5:0]               win_disparity
);

  // Tree levels that end a pipeline stage. With the root the tree takes
  // three stages and the ratio test one. The last two stages of the fixed
  // latency only delay the result, where it is narrowest.
  localparam logic [5:1] STAGE_END = 5'b01010;

  // --------------------------------------------------------------------------
  // Comparison tree
  // --------------------------------------------------------------------------

  // Each node covers 2^level bins and carries its best sum and index (lowest
  // index on ties), its second sum (the largest other than the best bin),
  // and its largest sum outside the best bin and its two neighbours. Where
  // the best bins of two halves meet at the seam, the excluded neighbour is
  // replaced by the second sum of its half.
  for (genvar level = 1; level <= 5; level++) begin : level_gen
    localparam int NODES = 64 >> level;

    logic [BIN_WIDTH-1:0] best    [NODES];
    logic [BIN_WIDTH-1:0] second  [NODES];
    logic [BIN_WIDTH-1:0] outside [NODES];
    logic [level-1:0]     index   [NODES];
    logic                 at_low  [NODES];
    logic                 at_high [NODES];
    logic                 valid;
    logic                 right;
    logic [8:0]           col;
    logic                 set;
    logic [5:0]           row;

    for (genvar node = 0; node < NODES; node++) begin : node_gen
      logic [BIN_WIDTH-1:0] best_d;
      logic [BIN_WIDTH-1:0] second_d;
      logic [BIN_WIDTH-1:0] outside_d;
      logic [level-1:0]     index_d;

      if (level == 1) begin : pair_gen
        logic [BIN_WIDTH-1:0] low;
        logic [BIN_WIDTH-1:0] high;
        logic                 select;

        assign low = bin_sums[BIN_WIDTH*(2*node) +: BIN_WIDTH];
        assign high = bin_sums[BIN_WIDTH*(2*node+1) +: BIN_WIDTH];
        assign select = high > low;
        assign best_d = select ? high : low;
        assign second_d = select ? low : high;

        // A pair has nothing outside its best's neighbours.
        assign outside_d = '0;
        assign index_d = select;

        if (!STAGE_END[level]) begin : flag_gen
          assign at_low[node] = ~select;
          assign at_high[node] = select;
        end
      end else begin : merge_gen
        logic [BIN_WIDTH-1:0] low_best;
        logic [BIN_WIDTH-1:0] low_second;
        logic [BIN_WIDTH-1:0] low_outside;
        logic [level-2:0]     low_index;
        logic                 low_at_high;
        logic [BIN_WIDTH-1:0] high_best;
        logic [BIN_WIDTH-1:0] high_second;
        logic [BIN_WIDTH-1:0] high_outside;
        logic [level-2:0]     high_index;
        logic                 high_at_low;
        logic                 select;
        logic                 seam;
        logic [BIN_WIDTH-1:0] low_neighbour;
        logic [BIN_WIDTH-1:0] high_neighbour;
        logic [BIN_WIDTH-1:0] low_wins_second;
        logic [BIN_WIDTH-1:0] high_wins_second;
        logic [BIN_WIDTH-1:0] low_wins_outside;
        logic [BIN_WIDTH-1:0] high_wins_outside;

        // Halves
        assign low_best = level_gen[level-1].best[2*node];
        assign low_second = level_gen[level-1].second[2*node];
        assign low_outside = level_gen[level-1].outside[2*node];
        assign low_index = level_gen[level-1].index[2*node];
        assign low_at_high = level_gen[level-1].at_high[2*node];
        assign high_best = level_gen[level-1].best[2*node+1];
        assign high_second = level_gen[level-1].second[2*node+1];
        assign high_outside = level_gen[level-1].outside[2*node+1];
        assign high_index = level_gen[level-1].index[2*node+1];
        assign high_at_low = level_gen[level-1].at_low[2*node+1];

        // Best
        assign select = high_best > low_best;
        assign best_d = select ? high_best : low_best;
        assign index_d = {select, select ? high_index : low_index};

        // Best bin at either end of the node
        if (!STAGE_END[level]) begin : flag_gen
          assign at_low[node] = ~select & level_gen[level-1].at_low[2*node];
          assign at_high[node] = select & level_gen[level-1].at_high[2*node+1];
        end

        // Second, for both outcomes
        assign low_wins_second = (low_second >= high_best) ? low_second : high_best;
        assign high_wins_second = (low_best >= high_second) ? low_best : high_second;
        assign second_d = select ? high_wins_second : low_wins_second;

        // Outside the neighbours, for both outcomes
        assign seam = low_at_high & high_at_low;
        assign high_neighbour = seam ? high_second : high_best;
        assign low_neighbour = seam ? low_second : low_best;
        assign low_wins_outside = (low_outside >= high_neighbour) ? low_outside : high_neighbour;
        assign high_wins_outside = (high_outside >= low_neighbour) ? high_outside : low_neighbour;
        assign outside_d = select ? high_wins_outside : low_wins_outside;
      end

      if (STAGE_END[level]) begin : register_gen
        always_ff @(posedge clk_core) begin
          best[node] <= best_d;
          second[node] <= second_d;
          outside[node] <= outside_d;
          index[node] <= index_d;
        end

        assign at_low[node] = ~|index[node];
        assign at_high[node] = &index[node];
      end else begin : wire_gen
        assign best[node] = best_d;
        assign second[node] = second_d;
        assign outside[node] = outside_d;
        assign index[node] = index_d;
      end
    end

    // Event fields
    logic       valid_d;
    logic       right_d;
    logic [8:0] col_d;
    logic       set_d;
    logic [5:0] row_d;

    if (level == 1) begin : input_gen
      assign valid_d = bin_valid;
      assign right_d = bin_right;
      assign col_d = bin_col;
      assign set_d = bin_set;
      assign row_d = bin_row;
    end else begin : chain_gen
      assign valid_d = level_gen[level-1].valid;
      assign right_d = level_gen[level-1].right;
      assign col_d = level_gen[level-1].col;
      assign set_d = level_gen[level-1].set;
      assign row_d = level_gen[level-1].row;
    end

    if (STAGE_END[level]) begin : event_register_gen
      always_ff @(posedge clk_core) begin
        if (rst) begin
          valid <= 1'b0;
        end else begin
          valid <= valid_d;
        end
      end

      always_ff @(posedge clk_core) begin
        right <= right_d;
        col <= col_d;
        set <= set_d;
        row <= row_d;
      end
    end else begin : event_wire_gen
      assign valid = valid_d;
      assign right = right_d;
      assign col = col_d;
      assign set = set_d;
      assign row = row_d;
    end
  end

  // --------------------------------------------------------------------------
  // Root
  // --------------------------------------------------------------------------

  logic [BIN_WIDTH-1:0] root_low_best;
  logic [BIN_WIDTH-1:0] root_low_second;
  logic [BIN_WIDTH-1:0] root_low_outside;
  logic [4:0]           root_low_index;
  logic [BIN_WIDTH-1:0] root_high_best;
  logic [BIN_WIDTH-1:0] root_high_second;
  logic [BIN_WIDTH-1:0] root_high_outside;
  logic [4:0]           root_high_index;
  logic                 root_select;
  logic                 root_seam;
  logic [BIN_WIDTH-1:0] root_low_neighbour;
  logic [BIN_WIDTH-1:0] root_high_neighbour;
  logic [BIN_WIDTH-1:0] root_low_wins_outside;
  logic [BIN_WIDTH-1:0] root_high_wins_outside;

  assign root_low_best = level_gen[5].best[0];
  assign root_low_second = level_gen[5].second[0];
  assign root_low_outside = level_gen[5].outside[0];
  assign root_low_index = level_gen[5].index[0];
  assign root_high_best = level_gen[5].best[1];
  assign root_high_second = level_gen[5].second[1];
  assign root_high_outside = level_gen[5].outside[1];
  assign root_high_index = level_gen[5].index[1];

  assign root_select = root_high_best > root_low_best;
  assign root_seam = level_gen[5].at_high[0] & level_gen[5].at_low[1];
  assign root_high_neighbour = root_seam ? root_high_second : root_high_best;
  assign root_low_neighbour = root_seam ? root_low_second : root_low_best;
  assign root_low_wins_outside = (root_low_outside >= root_high_neighbour) ? root_low_outside : root_high_neighbour;
  assign root_high_wins_outside = (root_high_outside >= root_low_neighbour) ? root_high_outside : root_low_neighbour;

  logic [BIN_WIDTH-1:0] best_sum;
  logic [BIN_WIDTH-1:0] runner_sum;
  logic [5:0]           best_index;
  logic                 root_valid;
  logic                 root_right;
  logic [8:0]           root_col;
  logic                 root_set;
  logic [5:0]           root_row;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= level_gen[5].valid;
    end
  end

  always_ff @(posedge clk_core) begin
    best_sum <= root_select ? root_high_best : root_low_best;
    runner_sum <= root_select ? root_high_wins_outside : root_low_wins_outside;
    best_index <= {root_select, root_select ? root_high_index : root_low_index};
    root_right <= level_gen[5].right;
    root_col <= level_gen[5].col;
    root_set <= level_gen[5].set;
    root_row <= level_gen[5].row;
  end

  // --------------------------------------------------------------------------
  // Ratio test and decision
  // --------------------------------------------------------------------------

  logic [13:0]          min_score;
  logic [7:0]           ratio;
  logic [BIN_WIDTH+7:0] runner_scaled;
  logic [BIN_WIDTH+7:0] best_scaled;
  logic                 ratio_pass;
  logic                 score_pass;
  logic [9:0]           map_col;
  logic                 col_pass;

  // Tagged configuration set
  assign min_score = root_set ? cfg_min_score1 : cfg_min_score0;
  assign ratio = root_set ? cfg_ratio1 : cfg_ratio0;

  // 16 x S1 > ratio x S2, ratio in Q4.4
  assign runner_scaled = ratio * runner_sum;
  assign best_scaled = (BIN_WIDTH + 8)'({best_sum, 4'd0});
  assign ratio_pass = best_scaled > runner_scaled;
  assign score_pass = (best_sum != '0) & (14'(best_sum) >= min_score);

  // Map column
  assign map_col = {1'b0, root_col} + (root_right ? {4'd0, best_index} : 10'd0);
  assign col_pass = map_col <= 10'd319;

  logic       keep;
  logic [5:0] keep_row;
  logic [8:0] keep_col;
  logic [5:0] keep_disparity;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      keep <= 1'b0;
    end else begin
      keep <= root_valid & ratio_pass & score_pass & col_pass;
    end
  end

  always_ff @(posedge clk_core) begin
    keep_row <= root_row;
    keep_col <= map_col[8:0];
    keep_disparity <= best_index;
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic       hold;
  logic [5:0] hold_row;
  logic [8:0] hold_col;
  logic [5:0] hold_disparity;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      hold <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      hold <= keep;
      win_valid <= hold;
    end
  end

  always_ff @(posedge clk_core) begin
    hold_row <= keep_row;
    hold_col <= keep_col;
    hold_disparity <= keep_disparity;
    win_row <= hold_row;
    win_col <= hold_col;
    win_disparity <= hold_disparity;
  end

endmodule
