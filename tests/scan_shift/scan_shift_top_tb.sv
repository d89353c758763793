// ============================================================================
// scan_shift_top_tb.sv : scan shift bench of the top netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  logic        clock;
  logic        filled;
  logic        done;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic        evl_valid;
  logic [31:0] evl_data;
  logic        evr_valid;
  logic [31:0] evr_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        map_ready;

  // Data inputs
  // They take new random values in every shift cycle, so that the functional
  // D inputs behind them move while the flops shift.
  initial begin
    forever begin
      {evl_valid, evl_data, evr_valid, evr_data, ahb_hsel, ahb_haddr, ahb_htrans,
       ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, map_ready} = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clock);
    end
  end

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
    .evl_valid     (evl_valid),
    .evl_data      (evl_data),
    .evr_valid     (evr_valid),
    .evr_data      (evr_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .map_valid     (),
    .map_ready     (map_ready),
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
    .filled   (filled),
    .done     (done),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Endpoints of the hold exceptions, listed from the netlist
  scan_shift_exception_checker u_exceptions (
    .clock  (clock),
    .filled (filled),
    .done   (done)
  );

endmodule
