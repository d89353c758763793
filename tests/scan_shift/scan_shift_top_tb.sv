// ============================================================================
// scan_shift_top_tb.sv : scan shift bench of the top netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  logic        clock;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Functional clocks stay low; test_mode selects scan_clk for every tree
  sde_top dut (
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
    .clk_evl       (1'b0),
    .rst_evl_n     (1'b1),
    .clk_evr       (1'b0),
    .rst_evr_n     (1'b1),
    .clk_fab       (1'b0),
    .rst_fab_n     (1'b1),
    .evl_valid     (1'b0),
    .evl_data      ('0),
    .evr_valid     (1'b0),
    .evr_data      ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .map_valid     (),
    .map_ready     (1'b0),
    .map_data      (),
    .map_last      (),
    .scan_clk      (clock),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chains 0 to 15 run through the four partitions, four each
  scan_shift_checker #(
    .CHAINS           (20),
    .PARTITIONS       (4),
    .PARTITION_CHAINS (4)
  ) u_checker (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
