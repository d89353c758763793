// ============================================================================
// sde_top_fourstate_tb.sv : top outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module sde_top_fourstate_tb;

  // --------------------------------------------------------------------------
  // Clocks and reset lengths
  // --------------------------------------------------------------------------

  // The run covers the sweeps, cfg_run and one whole frame of the read-out
  // (4,800 beats), so that map_last is seen once.
  localparam realtime CORE_HALF        = 0.3472ns;
  localparam realtime LINK_HALF        = 1.3889ns;
  localparam realtime FAB_HALF         = 1.25ns;
  localparam realtime SCAN_HALF        = 5ns;
  localparam realtime RESET_TIME       = 50ns;
  localparam int      FAB_RESET_CYCLES = 16;
  localparam int      RUN_CYCLES       = 8000;

  logic clk_core = 1'b0;
  logic clk_evl  = 1'b0;
  logic clk_evr  = 1'b0;
  logic clk_fab  = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(LINK_HALF) clk_evl = ~clk_evl;
  always #(FAB_HALF) clk_fab = ~clk_fab;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // The right link starts a third of a cycle late, so that no edges of the
  // two link clocks coincide.
  initial begin
    #(LINK_HALF * 2 / 3);
    forever #(LINK_HALF) clk_evr = ~clk_evr;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  // The bus is idle with HREADY high, and the map consumer takes every beat.
  logic         rst_core_n = 1'b0;
  logic         rst_evl_n  = 1'b0;
  logic         rst_evr_n  = 1'b0;
  logic         rst_fab_n  = 1'b0;

  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         map_valid;
  logic [127:0] map_data;
  logic         map_last;
  logic [19:0]  scan_out;

  sde_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_evl       (clk_evl),
    .rst_evl_n     (rst_evl_n),
    .clk_evr       (clk_evr),
    .rst_evr_n     (rst_evr_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .evl_valid     (1'b0),
    .evl_data      (32'd0),
    .evr_valid     (1'b0),
    .evr_data      (32'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .map_valid     (map_valid),
    .map_ready     (1'b1),
    .map_data      (map_data),
    .map_last      (map_last),
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs by clock
  // --------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // after the flops that drive them have settled.
  bit core_checking = 1'b0;
  bit fab_checking = 1'b0;
  int core_checks = 0;
  int fab_checks = 0;
  int unknowns = 0;
  int beats = 0;
  int frames = 0;

  task automatic check_control(input logic value, input string name);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checks++;
      check_control(map_valid, "map_valid");
      check_control(map_last, "map_last");
      beats += int'(map_valid === 1'b1);
      frames += int'(map_valid === 1'b1 && map_last === 1'b1);
    end
  end

  always @(negedge clk_fab) begin
    if (fab_checking) begin
      fab_checks++;
      check_control(ahb_hreadyout, "ahb_hreadyout");
      check_control(ahb_hresp, "ahb_hresp");
    end
  end

  // --------------------------------------------------------------------------
  // Data outputs, for information
  // --------------------------------------------------------------------------

  // Cycles after reset in which each data output held an unknown bit, and
  // beats whose map data held one
  int hrdata_unknown = 0;
  int map_data_unknown = 0;
  int scan_unknown = 0;

  always @(negedge clk_fab) begin
    if (fab_checking) begin
      hrdata_unknown += int'($isunknown(ahb_hrdata));
    end
  end

  always @(negedge clk_core) begin
    if (core_checking) begin
      map_data_unknown += int'(map_valid === 1'b1 && $isunknown(map_data));
      scan_unknown += int'($isunknown(scan_out));
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Each reset is held for its minimum length from power-up with the clocks
  // running. rst_fab_n is released just after a clk_fab edge, as a bus
  // reset is. The checks of a domain start at the release of its reset, when
  // the reset has passed its synchronizers and acted.
  initial begin
    repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    #(FAB_HALF / 5);
    rst_fab_n    = 1'b1;
    fab_checking = 1'b1;
  end

  initial begin
    @(negedge clk_core);
    $display("POWERUP %0d of 4 control outputs unknown",
             $countbits({map_valid, map_last, ahb_hreadyout, ahb_hresp}, 1'bx, 1'bz));
    #(RESET_TIME - CORE_HALF);
    rst_core_n    = 1'b1;
    rst_evl_n     = 1'b1;
    rst_evr_n     = 1'b1;
    core_checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    core_checking = 1'b0;
    fab_checking  = 1'b0;

    $display("DATA ahb_hrdata %0d cycles unknown, last %h", hrdata_unknown, ahb_hrdata);
    $display("DATA map_data %0d of %0d beats unknown, last %h", map_data_unknown, beats, map_data);
    $display("DATA scan_out %0d cycles unknown, last %b", scan_unknown, scan_out);
    $display("STREAM %0d beats, %0d frames", beats, frames);

    $display("CHECKS clk_core %0d, clk_fab %0d cycles, %0d unknown control values",
             core_checks, fab_checks, unknowns);
    if (core_checks < RUN_CYCLES - 1 || fab_checks == 0) begin
      $fatal(1, "the checks did not run in every domain");
    end
    if (unknowns != 0) begin
      $fatal(1, "FOURSTATE FAIL: %0d unknown control values after reset", unknowns);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
