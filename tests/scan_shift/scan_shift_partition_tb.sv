// ============================================================================
// scan_shift_partition_tb.sv : scan shift bench of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_partition_tb;

  logic       clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // The top's clock muxes drive the shift clock onto every clock pin
  sde_partition dut (
    .clk_core        (clock),
    .clk_evl         (clock),
    .clk_evr         (clock),
    .rst_core_n      (1'b1),
    .rst_evl_n       (1'b1),
    .rst_evr_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .evl_valid       (1'b0),
    .evl_store_only  (1'b0),
    .evl_row         ('0),
    .evl_event       ('0),
    .evr_valid       (1'b0),
    .evr_store_only  (1'b0),
    .evr_row         ('0),
    .evr_event       ('0),
    .cfg_run         (1'b0),
    .cfg_set         (1'b0),
    .cfg_time_shift0 ('0),
    .cfg_min_score0  ('0),
    .cfg_ratio0      ('0),
    .cfg_time_shift1 ('0),
    .cfg_min_score1  ('0),
    .cfg_ratio1      ('0),
    .acc_req         (),
    .acc_strips      (),
    .acc_gnt         (1'b0),
    .match_valid     (),
    .match_row       (),
    .match_col       (),
    .match_disparity (),
    .stat_busy       (),
    .stat_evl_full   (),
    .stat_evl_reset  (),
    .stat_evr_full   (),
    .stat_evr_reset  ()
  );

  scan_shift_checker #(
    .CHAINS (4)
  ) u_checker (
    .clock    (clock),
    .filled   (),
    .done     (),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
