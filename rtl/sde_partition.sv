// ============================================================================
// sde_partition.sv : one hardened stereo matching partition
// ============================================================================

module sde_partition #(
  parameter int ROW_DEPTH = 16
) (
  input  logic        clk_core,
  input  logic        clk_evl,
  input  logic        clk_evr,
  input  logic        rst_core_n,
  input  logic        rst_evl_n,
  input  logic        rst_evr_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        evl_valid,
  input  logic        evl_store_only,
  input  logic [5:0]  evl_row,
  input  logic [27:0] evl_event,
  input  logic        evr_valid,
  input  logic        evr_store_only,
  input  logic [5:0]  evr_row,
  input  logic [27:0] evr_event,

  input  logic        cfg_run,
  input  logic        cfg_set,
  input  logic [3:0]  cfg_time_shift0,
  input  logic [13:0] cfg_min_score0,
  input  logic [7:0]  cfg_ratio0,
  input  logic [3:0]  cfg_time_shift1,
  input  logic [13:0] cfg_min_score1,
  input  logic [7:0]  cfg_ratio1,

  output logic        acc_req,
  output logic [9:0]  acc_strips,
  input  logic        acc_gnt,

  output logic        match_valid,
  output logic [5:0]  match_row,
  output logic [8:0]  match_col,
  output logic [5:0]  match_disparity,

  output logic        stat_busy,
  output logic        stat_evl_full,
  output logic        stat_evl_reset,
  output logic        stat_evr_full,
  output logic        stat_evr_reset
);

  // Datapath widths
  localparam int HALF = (ROW_DEPTH + 1) / 2;
  localparam int PAIRS = HALF * (HALF - 1) / 2 + (ROW_DEPTH - HALF) * (ROW_DEPTH - HALF - 1) / 2;
  localparam int BIN_WIDTH = $clog2(ROW_DEPTH * (255 + 127 + 127) + 1);

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  // Each domain's own reset asserts at once. A reset that enters another
  // domain (a FIFO side) is synchronized there on assertion and on release.
  logic core_rst;
  logic evl_rst;
  logic evr_rst;
  logic evl_rst_core;
  logic evr_rst_core;
  logic core_rst_evl;
  logic core_rst_evr;

  sde_reset_sync #(.ASYNC_ASSERT(1'b1)) u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  sde_reset_sync #(.ASYNC_ASSERT(1'b1)) u_evl_reset (
    .clk       (clk_evl),
    .rst_n     (rst_evl_n),
    .test_mode (test_mode),
    .rst       (evl_rst)
  );

  sde_reset_sync #(.ASYNC_ASSERT(1'b1)) u_evr_reset (
    .clk       (clk_evr),
    .rst_n     (rst_evr_n),
    .test_mode (test_mode),
    .rst       (evr_rst)
  );

  sde_reset_sync #(.ASYNC_ASSERT(1'b0)) u_evl_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_evl_n),
    .test_mode (test_mode),
    .rst       (evl_rst_core)
  );

  sde_reset_sync #(.ASYNC_ASSERT(1'b0)) u_evr_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_evr_n),
    .test_mode (test_mode),
    .rst       (evr_rst_core)
  );

  sde_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset_evl (
    .clk       (clk_evl),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst_evl)
  );

  sde_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_reset_evr (
    .clk       (clk_evr),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst_evr)
  );

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Valid is cleared only by the link's own reset, so that entries arriving
  // while the core reset holds the FIFO are still seen and counted.
  logic        evl_valid_q;
  logic        evl_store_only_q;
  logic [5:0]  evl_row_q;
  logic [27:0] evl_event_q;
  logic        evr_valid_q;
  logic        evr_store_only_q;
  logic [5:0]  evr_row_q;
  logic [27:0] evr_event_q;

  always_ff @(posedge clk_evl) begin
    if (evl_rst) begin
      evl_valid_q <= 1'b0;
    end else begin
      evl_valid_q <= evl_valid;
    end
  end

  always_ff @(posedge clk_evl) begin
    evl_store_only_q <= evl_store_only;
    evl_row_q <= evl_row;
    evl_event_q <= evl_event;
  end

  always_ff @(posedge clk_evr) begin
    if (evr_rst) begin
      evr_valid_q <= 1'b0;
    end else begin
      evr_valid_q <= evr_valid;
    end
  end

  always_ff @(posedge clk_evr) begin
    evr_store_only_q <= evr_store_only;
    evr_row_q <= evr_row;
    evr_event_q <= evr_event;
  end

  logic        cfg_run_q;
  logic        acc_gnt_q;
  logic        cfg_set_q;
  logic [3:0]  cfg_time_shift0_q;
  logic [13:0] cfg_min_score0_q;
  logic [7:0]  cfg_ratio0_q;
  logic [3:0]  cfg_time_shift1_q;
  logic [13:0] cfg_min_score1_q;
  logic [7:0]  cfg_ratio1_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cfg_run_q <= 1'b0;
      acc_gnt_q <= 1'b0;
    end else begin
      cfg_run_q <= cfg_run;
      acc_gnt_q <= acc_gnt;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_set_q <= cfg_set;
    cfg_time_shift0_q <= cfg_time_shift0;
    cfg_min_score0_q <= cfg_min_score0;
    cfg_ratio0_q <= cfg_ratio0;
    cfg_time_shift1_q <= cfg_time_shift1;
    cfg_min_score1_q <= cfg_min_score1;
    cfg_ratio1_q <= cfg_ratio1;
  end

  // --------------------------------------------------------------------------
  // Event FIFOs
  // --------------------------------------------------------------------------

  logic        left_busy;
  logic        left_pop;
  logic        left_head_valid;
  logic        left_head_owner;
  logic        left_head_time;
  logic [34:0] left_head_entry;
  logic        left_next_valid;
  logic        left_next_owner;
  logic [8:0]  left_next_col;
  logic        right_busy;
  logic        right_pop;
  logic        right_head_valid;
  logic        right_head_owner;
  logic        right_head_time;
  logic [34:0] right_head_entry;
  logic        right_next_valid;
  logic        right_next_owner;
  logic [8:0]  right_next_col;

  sde_event_fifo u_left_fifo (
    .clk_link      (clk_evl),
    .link_rst      (evl_rst | core_rst_evl),
    .in_valid      (evl_valid_q),
    .in_store_only (evl_store_only_q),
    .in_row        (evl_row_q),
    .in_event      (evl_event_q),
    .stat_full     (stat_evl_full),
    .stat_reset    (stat_evl_reset),
    .clk_core      (clk_core),
    .core_rst      (core_rst | evl_rst_core),
    .scan_en       (scan_en),
    .pop           (left_pop),
    .busy          (left_busy),
    .head_valid    (left_head_valid),
    .head_owner    (left_head_owner),
    .head_time     (left_head_time),
    .head_entry    (left_head_entry),
    .next_valid    (left_next_valid),
    .next_owner    (left_next_owner),
    .next_col      (left_next_col)
  );

  sde_event_fifo u_right_fifo (
    .clk_link      (clk_evr),
    .link_rst      (evr_rst | core_rst_evr),
    .in_valid      (evr_valid_q),
    .in_store_only (evr_store_only_q),
    .in_row        (evr_row_q),
    .in_event      (evr_event_q),
    .stat_full     (stat_evr_full),
    .stat_reset    (stat_evr_reset),
    .clk_core      (clk_core),
    .core_rst      (core_rst | evr_rst_core),
    .scan_en       (scan_en),
    .pop           (right_pop),
    .busy          (right_busy),
    .head_valid    (right_head_valid),
    .head_owner    (right_head_owner),
    .head_time     (right_head_time),
    .head_entry    (right_head_entry),
    .next_valid    (right_next_valid),
    .next_owner    (right_next_owner),
    .next_col      (right_next_col)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= left_busy | right_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter and row store
  // --------------------------------------------------------------------------

  logic        sweep_done;
  logic        slot_start;
  logic        slot_match;
  logic        slot_insert;
  logic        slot_scrub;
  logic        slot_update_time;
  logic        slot_right;
  logic [5:0]  slot_row;
  logic [8:0]  slot_col;
  logic [15:0] slot_ts;
  logic        slot_polarity;
  logic [1:0]  slot_orientation;
  logic        slot_set;
  logic [3:0]  slot_time_shift;

  // Slots wait for cfg_run and the end of the row-store sweep
  logic slot_run;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      slot_run <= 1'b0;
    end else begin
      slot_run <= cfg_run_q & sweep_done;
    end
  end

  sde_event_arbiter u_arbiter (
    .clk_core         (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .run              (slot_run),
    .grant            (acc_gnt_q),
    .cfg_set          (cfg_set_q),
    .cfg_time_shift0  (cfg_time_shift0_q),
    .cfg_time_shift1  (cfg_time_shift1_q),
    .acc_req          (acc_req),
    .acc_strips       (acc_strips),
    .left_head_valid  (left_head_valid),
    .left_head_owner  (left_head_owner),
    .left_head_time   (left_head_time),
    .left_head_entry  (left_head_entry),
    .left_next_valid  (left_next_valid),
    .left_next_owner  (left_next_owner),
    .left_next_col    (left_next_col),
    .left_pop         (left_pop),
    .right_head_valid (right_head_valid),
    .right_head_owner (right_head_owner),
    .right_head_time  (right_head_time),
    .right_head_entry (right_head_entry),
    .right_next_valid (right_next_valid),
    .right_next_owner (right_next_owner),
    .right_next_col   (right_next_col),
    .right_pop        (right_pop),
    .slot_start       (slot_start),
    .slot_match       (slot_match),
    .slot_insert      (slot_insert),
    .slot_scrub       (slot_scrub),
    .slot_update_time (slot_update_time),
    .slot_right       (slot_right),
    .slot_row         (slot_row),
    .slot_col         (slot_col),
    .slot_ts          (slot_ts),
    .slot_polarity    (slot_polarity),
    .slot_orientation (slot_orientation),
    .slot_set         (slot_set),
    .slot_time_shift  (slot_time_shift)
  );

  logic                    row_valid;
  logic                    row_first;
  logic                    row_side;
  logic                    row_last;
  logic [ROW_DEPTH*29-1:0] row_slots;
  logic                    event_right;
  logic [8:0]              event_col;
  logic [15:0]             event_ts;
  logic                    event_polarity;
  logic [1:0]              event_orientation;
  logic                    event_set;
  logic [5:0]              event_row;
  logic [3:0]              time_shift;

  sde_row_store #(.ROW_DEPTH(ROW_DEPTH)) u_row_store (
    .clk_core          (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .slot_start        (slot_start),
    .slot_match        (slot_match),
    .slot_insert       (slot_insert),
    .slot_scrub        (slot_scrub),
    .slot_update_time  (slot_update_time),
    .slot_right        (slot_right),
    .slot_row          (slot_row),
    .slot_col          (slot_col),
    .slot_ts           (slot_ts),
    .slot_polarity     (slot_polarity),
    .slot_orientation  (slot_orientation),
    .slot_set          (slot_set),
    .slot_time_shift   (slot_time_shift),
    .sweep_done        (sweep_done),
    .row_valid         (row_valid),
    .row_first         (row_first),
    .row_side          (row_side),
    .row_last          (row_last),
    .row_slots         (row_slots),
    .event_right       (event_right),
    .event_col         (event_col),
    .event_ts          (event_ts),
    .event_polarity    (event_polarity),
    .event_orientation (event_orientation),
    .event_set         (event_set),
    .event_row         (event_row),
    .time_shift        (time_shift)
  );

  // --------------------------------------------------------------------------
  // Matching datapath
  // --------------------------------------------------------------------------

  logic                    score_first;
  logic                    score_last;
  logic [ROW_DEPTH*8-1:0]  score;
  logic [ROW_DEPTH*6-1:0]  score_disparity;
  logic [PAIRS-1:0]        score_same;
  logic                    score_right;
  logic [8:0]              score_col;
  logic                    score_set;
  logic [5:0]              score_row;

  sde_candidate_array #(.ROW_DEPTH(ROW_DEPTH)) u_candidate_array (
    .clk_core          (clk_core),
    .rst               (core_rst),
    .row_valid         (row_valid),
    .row_first         (row_first),
    .row_side          (row_side),
    .row_last          (row_last),
    .row_slots         (row_slots),
    .event_right       (event_right),
    .event_col         (event_col),
    .event_ts          (event_ts),
    .event_polarity    (event_polarity),
    .event_orientation (event_orientation),
    .event_set         (event_set),
    .event_row         (event_row),
    .time_shift        (time_shift),
    .score_first       (score_first),
    .score_last        (score_last),
    .score             (score),
    .score_disparity   (score_disparity),
    .score_same        (score_same),
    .score_right       (score_right),
    .score_col         (score_col),
    .score_set         (score_set),
    .score_row         (score_row)
  );

  logic                    bin_valid;
  logic [64*BIN_WIDTH-1:0] bin_sums;
  logic                    bin_right;
  logic [8:0]              bin_col;
  logic                    bin_set;
  logic [5:0]              bin_row;

  sde_disparity_accumulator #(.ROW_DEPTH(ROW_DEPTH)) u_accumulator (
    .clk_core        (clk_core),
    .rst             (core_rst),
    .score_first     (score_first),
    .score_last      (score_last),
    .score           (score),
    .score_disparity (score_disparity),
    .score_same      (score_same),
    .score_right     (score_right),
    .score_col       (score_col),
    .score_set       (score_set),
    .score_row       (score_row),
    .bin_valid       (bin_valid),
    .bin_sums        (bin_sums),
    .bin_right       (bin_right),
    .bin_col         (bin_col),
    .bin_set         (bin_set),
    .bin_row         (bin_row)
  );

  logic       win_valid;
  logic [5:0] win_row;
  logic [8:0] win_col;
  logic [5:0] win_disparity;

  sde_winner #(.ROW_DEPTH(ROW_DEPTH)) u_winner (
    .clk_core       (clk_core),
    .rst            (core_rst),
    .bin_valid      (bin_valid),
    .bin_sums       (bin_sums),
    .bin_right      (bin_right),
    .bin_col        (bin_col),
    .bin_set        (bin_set),
    .bin_row        (bin_row),
    .cfg_min_score0 (cfg_min_score0_q),
    .cfg_min_score1 (cfg_min_score1_q),
    .cfg_ratio0     (cfg_ratio0_q),
    .cfg_ratio1     (cfg_ratio1_q),
    .win_valid      (win_valid),
    .win_row        (win_row),
    .win_col        (win_col),
    .win_disparity  (win_disparity)
  );

  sde_match_output u_match_output (
    .clk_core        (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_row         (win_row),
    .win_col         (win_col),
    .win_disparity   (win_disparity),
    .match_valid     (match_valid),
    .match_row       (match_row),
    .match_col       (match_col),
    .match_disparity (match_disparity)
  );

endmodule
