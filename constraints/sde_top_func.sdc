# =============================================================================
# sde_top_func.sdc : top-level constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period  694.4 [get_ports clk_core]
create_clock -name clk_evl  -period 2777.8 [get_ports clk_evl]
create_clock -name clk_evr  -period 2777.8 [get_ports clk_evr]
create_clock -name clk_fab  -period 2500.0 [get_ports clk_fab]

set_clock_uncertainty -setup 20.8 [get_clocks clk_core]
set_clock_uncertainty -setup 83.3 [get_clocks {clk_evl clk_evr}]
set_clock_uncertainty -setup 75.0 [get_clocks clk_fab]
set_clock_uncertainty -hold   8.0 [get_clocks {clk_core clk_evl clk_evr clk_fab}]

# Functional mode: the clock muxes pass the functional clocks, and scan shift is off
set_case_analysis 0 [get_ports {scan_en test_mode}]
# scan_clk is idle outside test, and the clock muxes drop it in functional mode
set_case_analysis 0 [get_ports scan_clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The map macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Left and right links: the data comes with its forwarded clock, so the budget
# counts from the clock pin
set_input_delay 1250 -clock clk_evl [get_ports {evl_valid evl_data*}]
set_input_delay 1250 -clock clk_evr [get_ports {evr_valid evr_data*}]

# AHB-Lite, with the bus reset, which is released in step with clk_fab
set fabric_clock [at_mean_arrival clk_fab]
set_input_delay  {*}$fabric_clock 1250 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}]
set_output_delay {*}$fabric_clock 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Map stream
set core_clock [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock 300 [get_ports map_ready]
set_output_delay {*}$core_clock 300 [get_ports {map_valid map_data* map_last}]

# Test: chain ends take 20% of the period of the clock that times them
set_input_delay  {*}$core_clock -max 138.88 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min    0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 138.88 [get_ports scan_out*]
set_output_delay {*}$core_clock -min    0.0 [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# Fabric to core: configuration handshake and snapshot request into two-flop
# synchronizers, with held data behind them, bounded to one core period
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Fabric to core: synchronized, no hold relation between the unrelated clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Core to fabric: configuration acknowledge, run and set status, snapshot
# acknowledge and held counter snapshots, bounded to one core period
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Core to fabric: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Fabric to left link: snapshot request into a two-flop synchronizer
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_evl]
# Fabric to left link: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_evl]

# Left link to fabric: snapshot acknowledge and held counter snapshots
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_evl] -to [get_clocks clk_fab]
# Left link to fabric: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_evl] -to [get_clocks clk_fab]

# Fabric to right link: snapshot request into a two-flop synchronizer
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_evr]
# Fabric to right link: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_evr]

# Right link to fabric: snapshot acknowledge and held counter snapshots
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_evr] -to [get_clocks clk_fab]
# Right link to fabric: synchronized, no hold relation
set_false_path -hold -from [get_clocks clk_evr] -to [get_clocks clk_fab]
# Core to links: the event FIFOs' pointers cross inside the partitions, which
# bound them in their own constraints. At this level only the scan chains pass
# from the core tree to the link trees, through lockup latches, and carry
# nothing while scan_en is 0. They keep the partitions' bound of one core period
set_max_delay 694.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_evl clk_evr}]
# Core to links: scan only here, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_evl clk_evr}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Raw resets are asserted at any time and reach only reset synchronizers, here
# and in the partitions, so each gets one core period and no hold check
set_max_delay 694.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_evl_n rst_evr_n}]
# Raw resets: synchronized in every domain that they clear, no hold relation
set_false_path -hold -from [get_ports {rst_core_n rst_evl_n rst_evr_n}]
