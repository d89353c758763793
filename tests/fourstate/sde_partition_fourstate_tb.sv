// ============================================================================
// sde_partition_fourstate_tb.sv : partition outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module sde_partition_fourstate_tb;

  // --------------------------------------------------------------------------
  // Clocks and reset lengths
  // --------------------------------------------------------------------------

  localparam realtime CORE_HALF   = 0.3472ns;
  localparam realtime LINK_HALF   = 1.3889ns;
  localparam realtime RESET_TIME  = 50ns;
  localparam int      RUN_CYCLES  = 1000;

  logic clk_core = 1'b0;
  logic clk_evl  = 1'b0;
  logic clk_evr  = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  // The right link starts a third of a cycle late, so that no edges of the
  // two link clocks coincide.
  always #(LINK_HALF) clk_evl = ~clk_evl;

  initial begin
    #(LINK_HALF * 2 / 3);
    forever #(LINK_HALF) clk_evr = ~clk_evr;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  logic        rst_core_n = 1'b0;
  logic        rst_evl_n  = 1'b0;
  logic        rst_evr_n  = 1'b0;

  logic        acc_req;
  logic [9:0]  acc_strips;
  logic        match_valid;
  logic [5:0]  match_row;
  logic [8:0]  match_col;
  logic [5:0]  match_disparity;
  logic        stat_busy;
  logic        stat_evl_full;
  logic        stat_evl_reset;
  logic        stat_evr_full;
  logic        stat_evr_reset;
  logic [3:0]  scan_out;

  sde_partition dut (
    .clk_core        (clk_core),
    .clk_evl         (clk_evl),
    .clk_evr         (clk_evr),
    .rst_core_n      (rst_core_n),
    .rst_evl_n       (rst_evl_n),
    .rst_evr_n       (rst_evr_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .evl_valid       (1'b0),
    .evl_store_only  (1'b0),
    .evl_row         (6'd0),
    .evl_event       (28'd0),
    .evr_valid       (1'b0),
    .evr_store_only  (1'b0),
    .evr_row         (6'd0),
    .evr_event       (28'd0),
    .cfg_run         (1'b0),
    .cfg_set         (1'b0),
    .cfg_time_shift0 (4'd0),
    .cfg_min_score0  (14'd0),
    .cfg_ratio0      (8'd0),
    .cfg_time_shift1 (4'd0),
    .cfg_min_score1  (14'd0),
    .cfg_ratio1      (8'd0),
    .acc_req         (acc_req),
    .acc_strips      (acc_strips),
    .acc_gnt         (1'b0),
    .match_valid     (match_valid),
    .match_row       (match_row),
    .match_col       (match_col),
    .match_disparity (match_disparity),
    .stat_busy       (stat_busy),
    .stat_evl_full   (stat_evl_full),
    .stat_evl_reset  (stat_evl_reset),
    .stat_evr_full   (stat_evr_full),
    .stat_evr_reset  (stat_evr_reset)
  );

  // --------------------------------------------------------------------------
  // Control outputs by clock
  // --------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // after the flops that drive them have settled.
  bit checking = 1'b0;
  int core_checks = 0;
  int evl_checks = 0;
  int evr_checks = 0;
  int unknowns = 0;

  task automatic check_control(input logic value, input string name);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      check_control(acc_req, "acc_req");
      check_control(^acc_strips, "acc_strips");
      check_control(match_valid, "match_valid");
      check_control(stat_busy, "stat_busy");
    end
  end

  always @(negedge clk_evl) begin
    if (checking) begin
      evl_checks++;
      check_control(stat_evl_full, "stat_evl_full");
      check_control(stat_evl_reset, "stat_evl_reset");
    end
  end

  always @(negedge clk_evr) begin
    if (checking) begin
      evr_checks++;
      check_control(stat_evr_full, "stat_evr_full");
      check_control(stat_evr_reset, "stat_evr_reset");
    end
  end

  // --------------------------------------------------------------------------
  // Data outputs, for information
  // --------------------------------------------------------------------------

  // Cycles after reset in which each data output held an unknown bit
  int row_unknown = 0;
  int col_unknown = 0;
  int disparity_unknown = 0;
  int scan_unknown = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      row_unknown += int'($isunknown(match_row));
      col_unknown += int'($isunknown(match_col));
      disparity_unknown += int'($isunknown(match_disparity));
      scan_unknown += int'($isunknown(scan_out));
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Every reset is held for its minimum length from power-up, with the
  // clocks running, and released together. The check starts at the release,
  // when each reset has passed its synchronizers and acted.
  initial begin
    @(negedge clk_core);
    $display("POWERUP %0d of 7 control outputs unknown", $countbits({acc_req, match_valid, stat_busy,
             stat_evl_full, stat_evl_reset, stat_evr_full, stat_evr_reset}, 1'bx, 1'bz));
    #(RESET_TIME - CORE_HALF);
    rst_core_n = 1'b1;
    rst_evl_n  = 1'b1;
    rst_evr_n  = 1'b1;
    checking   = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    $display("DATA match_row %0d cycles unknown, last %b", row_unknown, match_row);
    $display("DATA match_col %0d cycles unknown, last %b", col_unknown, match_col);
    $display("DATA match_disparity %0d cycles unknown, last %b", disparity_unknown, match_disparity);
    $display("DATA scan_out %0d cycles unknown, last %b", scan_unknown, scan_out);

    $display("CHECKS clk_core %0d, clk_evl %0d, clk_evr %0d cycles, %0d unknown control values",
             core_checks, evl_checks, evr_checks, unknowns);
    if (core_checks < RUN_CYCLES - 1 || evl_checks == 0 || evr_checks == 0) begin
      $fatal(1, "the checks did not run in every domain");
    end
    if (unknowns != 0) begin
      $fatal(1, "FOURSTATE FAIL: %0d unknown control values after reset", unknowns);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
